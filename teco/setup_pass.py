import math
import statistics

from teco import batches, changes
from teco.accept import SceneState, tns
from teco.batches import Verdict

# Batch settings, not configuration keys
VT_BATCH_LIMIT = 512
SIZE_BATCH_LIMIT = 64
VT_RETIMES = 20
VT_SWEEPS = 2
# Size batches in a row with nothing accepted, after which the step ends
SIZE_BARREN_BATCHES = 2
SIZE_RETIMES = 40
HOLD_REPAIR_ROUNDS = 2
# Floor of the hold reservation, as a share of the cone's cells
HOLD_FLOOR_SHARE = 0.01
# Extra hold slack asked of a repair over the need, for the timer's slew coupling
HOLD_REPAIR_EXTRA_PS = 1.0
# Paths read for each endpoint in hold debt
HOLD_DEBT_PATHS = 16
# Slow-to-fast delay ratio where the survey could not measure one
ASSUMED_SLOW_RATIO = 2.5
# Delay a Vt step removes, as a share of the stage delay, where the what-if measured none
ASSUMED_STEP_SHARE = 0.15
SEARCH_TRIALS_PER_CHOICE = 12
SEARCH_TRIALS_PER_ENDPOINT = 24


def new_step():
    return {"seconds": 0.0, "retimes": 0, "accepted": 0, "refused": 0, "members": 0, "dropped": 0, "splits": 0,
            "no_room": 0, "left": 0}


class BatchTransactions:
    """Batches of edits chosen from one timing state. A batch is one transaction: its members are
    planned and legalized in turn, timed over the whole block, given delay cells for the hold debt
    they make, and committed or undone whole."""

    def __init__(self, engine, pass_name):
        self.engine = engine
        self.pass_name = pass_name
        self.netlist = engine.netlist
        self.library = engine.library
        self.margins = engine.margins
        self.timer = engine.timer
        self.fanin_cache = {}
        self.fanin_version = None
        self.slow_ratio = ASSUMED_SLOW_RATIO
        self.repairs = []
        self.removed_for_hold = 0
        self.batches = []
        # Keys of the batch being planned, for members whose choice depends on the others
        self.group = []
        self.last_removed = set()

    # FAN-IN
    def fanin(self, endpoint, within=None):
        """Cells in the combinational fan-in of an endpoint pin, its launching registers included."""
        return self.fanin_nets(endpoint, within)[0]

    def fanin_nets(self, endpoint, within=None):
        """The fan-in's cells and the nets between them. The cache follows the netlist's
        connections, which an inserted cell changes inside an open batch."""
        if self.fanin_version != self.netlist.version:
            self.fanin_cache = {}
            self.fanin_version = self.netlist.version
        key = endpoint
        if within is None and key in self.fanin_cache:
            return self.fanin_cache[key]
        found = set()
        pin = self.netlist.split(endpoint)
        if pin is None:
            return found, set()
        frontier = [self.netlist.net_of(*pin)]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen or net not in self.netlist.nets:
                continue
            seen.add(net)
            if "clock" in self.netlist.nets[net].flags:
                continue
            driver = self.netlist.driver(net)
            if not driver or driver[0] is None:
                continue
            inst = driver[0]
            if within is not None and inst not in within:
                continue
            if inst in found:
                continue
            found.add(inst)
            cell = self.netlist.insts[inst]
            if "sink" in cell.flags:
                continue
            for name in self.library.inputs(cell.master):
                frontier.append(cell.pins.get(name))
        result = (found, seen)
        if within is None:
            self.fanin_cache[key] = result
        return result

    # TRANSACTIONS
    def open_members(self, ident, keys, options, step):
        """Plan, legalize and apply every member in one open transaction, in order, each against
        the placement that the earlier members left. A member takes the first of its options that
        has room, and a member without room is left out. Returns the plans by key, every plan and
        the edits, or None where a worker refused."""
        from teco.engine import TrialError
        engine = self.engine
        engine.placement.begin()
        engine.netlist.begin()
        engine.parasitics.begin()
        engine.timer.broadcast(f"eco::begin {ident}")
        engine.open_outcome = object()
        engine.trial_nets = set()
        engine.annotated = False
        chosen = {}
        plans = []
        edits = []
        commands = []
        for key in keys:
            plan = None
            offered = False
            for candidate in options(key):
                offered = True
                plan = engine.plan(candidate, ident)
                if plan is not None:
                    break
            if plan is None:
                if offered:
                    step["no_room"] += 1
                    self.left_without_room(key)
                continue
            for edit in plan.edits:
                engine.apply(edit, plan)
                commands.append(changes.command(edit))
            chosen[key] = plan
            plans.append(plan)
            edits.extend(plan.edits)
        try:
            if commands:
                engine.timer.each({scene: commands for scene in engine.scenes}, strict=False)
            self.annotate(plans)
        except TrialError as error:
            engine.log(f"batch {ident} refused by a worker: {error}")
            engine.undo()
            return None
        return chosen, plans, edits

    def left_without_room(self, key):
        pass

    def annotate(self, plans):
        from teco.engine import Plan, Candidate
        affected = sorted({inst for plan in plans for inst in plan.affected} |
                          {plan.new_inst for plan in plans if plan.new_inst})
        whole = Plan(Candidate("batch", "batch"), 0, [], affected, [], 0.0, 0.0)
        return self.engine.annotate(whole, strict=False)

    def add_repair(self, plans, edits, candidate, ident):
        from teco.engine import TrialError
        engine = self.engine
        plan = engine.plan(candidate, ident)
        if plan is None:
            return None
        commands = []
        for edit in plan.edits:
            engine.apply(edit, plan)
            commands.append(changes.command(edit))
        try:
            engine.timer.each({scene: commands for scene in engine.scenes}, strict=False)
        except TrialError:
            return None
        plans.append(plan)
        edits.extend(plan.edits)
        return plan

    def measure(self, step=None):
        """Every endpoint and DRV pin of every scene: one re-time."""
        engine = self.engine
        begun = engine.clock()
        setup = self.timer.endpoints("setup")
        hold = self.timer.endpoints("hold")
        drv = self.timer.drv()
        engine.note_retime(engine.clock() - begun)
        if step is not None:
            step["retimes"] += 1
        return {scene: SceneState(dict(setup.get(scene, {})), dict(hold.get(scene, {})), dict(drv.get(scene, {})))
                for scene in engine.scenes}

    def settle_nets(self, candidates, step):
        """Plan the candidates in the master alone, give every net they would touch that the tool
        does not own its extracted reduction, as an undo leaves it, and time the block again.
        Returns the count of nets settled."""
        from teco.engine import TrialError
        engine = self.engine
        if not engine.master_restores:
            return 0
        engine.placement.begin()
        engine.netlist.begin()
        engine.parasitics.begin()
        engine.trial_nets = set()
        for candidate in candidates:
            plan = engine.plan(candidate, "settle")
            if plan is None:
                continue
            for edit in plan.edits:
                engine.apply(edit, plan)
        nets = set(engine.trial_nets)
        engine.parasitics.rollback()
        engine.netlist.rollback()
        engine.placement.rollback()
        engine.trial_nets = set()
        owned = engine.parasitics.touched
        nets = sorted(net for net in nets if net in self.netlist.nets and net not in owned
                      and net not in engine.restored and not self.netlist.nets[net].flags & {"clock", "special"}
                      and self.netlist.driver(net))
        if not nets:
            return 0
        try:
            engine.restore_extracted(nets, strict=False)
        except TrialError as error:
            # The nets go back to their extracted network, as after an undo that stopped midway
            engine.log(f"batch settle refused by a worker: {error}")
            for net in nets:
                engine.timer.broadcast(f"q::restore_extracted {changes.tcl_word(net)}")
            return 0
        engine.settled += len(nets)
        engine.current = self.measure(step)
        engine.whole_state_version = engine.timing_version
        step["settled"] = step.get("settled", 0) + len(nets)
        summary = engine.timer.summary()
        for scene in engine.scenes:
            engine.tns[scene] = {"setup": float(summary[scene]["tns_ps"]), "hold": float(summary[scene]["hold_tns_ps"])}
        return len(nets)

    # ONE BATCH
    def transact(self, keys, options, step, judge, label):
        """One batch as a transaction: members, then hold repairs, each round timed over the
        whole block; committed whole or undone whole."""
        engine = self.engine
        removed = self.last_removed = set()
        counted = False
        while True:
            wanted = [key for key in keys if key not in removed]
            if not wanted:
                return Verdict(False, "no members left after hold removals")
            ident = engine.commits + 1
            self.group = wanted
            opened = self.open_members(ident, wanted, options, step)
            if opened is None:
                return Verdict(False, "worker refused the batch")
            chosen, plans, edits = opened
            if not chosen:
                engine.undo()
                return Verdict(False, "no member had room", no_room=True)
            after = self.measure(step)
            if not counted:
                engine.pass_figures[self.pass_name]["batches_tried"] += 1
                counted = True
            repaired = []
            short = {}
            for _ in range(HOLD_REPAIR_ROUNDS):
                debt = self.hold_debt(engine.current, after)
                if not debt:
                    break
                added, found = self.repair(debt, plans, edits, ident)
                repaired += added
                short.update(found)
                if not added:
                    break
                self.annotate(plans)
                after = self.measure(step)
                self.calibrate(added, after)
            debt = self.hold_debt(engine.current, after)
            if debt:
                # Debt left: the members on its short paths leave the batch, never the endpoint's
                # whole fan-in, which on a counter is the failing carry chain itself
                cells = set()
                for name, (slack, scene) in sorted(debt.items()):
                    if name not in short:
                        short[name] = self.short_cells(self.timer.paths(scene, name, "hold", HOLD_DEBT_PATHS))
                    cells |= short[name]
                blocked = [key for key, plan in chosen.items() if self.member_cells(key, plan) & cells]
                if blocked:
                    engine.undo()
                    removed.update(blocked)
                    self.removed_for_hold += len(blocked)
                    engine.log(f"batch {ident}: {len(blocked)} members on short paths without a repair leave the batch")
                    continue
                verdict = Verdict(False, f"hold_debt {len(debt)} endpoints below the margin lose slack",
                                  culprits={(scene, "hold", name): "hold_debt" for name, (_, scene) in debt.items()})
            else:
                verdict = judge(chosen, plans, after, repaired)
            if not verdict.accepted:
                verdict.named = self.named_keys(verdict.culprits, wanted, chosen)
                engine.log(f"batch {ident} {label} {len(wanted)} members refused: {verdict.reason}, gain "
                           f"{verdict.gain:.2f} ({len(verdict.culprits)} culprits, {len(verdict.named)} members named) "
                           f"at {engine.clock() - engine.started:.0f} s")
                engine.undo()
                return verdict
            self.commit_batch(ident, label, chosen, plans, edits, after, repaired)
            engine.log(f"batch {ident} {label} {len(chosen)} members, {len(repaired)} hold repairs accepted: "
                       f"{verdict.reason} at {engine.clock() - engine.started:.0f} s")
            return verdict

    # HOLD DEBT
    def hold_debt(self, before, after):
        """Hold endpoints below the margin whose slack the open batch reduced, with their worst
        scene, those below the margin before it included."""
        return batches.hold_debt(before, after, self.engine.hold_scenes(), self.margins.hold_ps)

    def repair(self, debt, plans, edits, ident):
        """A delay cell for each endpoint in debt, on a point with setup headroom in every setup
        scene, legalized in the open transaction. Returns the repairs and, for every endpoint in
        debt, the cells on its short paths below the margin."""
        engine = self.engine
        added = []
        short = {}
        for name, (slack, scene) in sorted(debt.items(), key=lambda item: (item[1][0], item[0])):
            need = self.margins.hold_ps - slack + HOLD_REPAIR_EXTRA_PS
            paths = self.timer.paths(scene, name, "hold", HOLD_DEBT_PATHS)
            short[name] = self.short_cells(paths)
            placed = None
            for candidate in self.repair_options(name, scene, need, paths):
                placed = self.add_repair(plans, edits, candidate, ident)
                if placed is not None:
                    break
            if placed is not None:
                added.append(self.repair_record(name, scene, slack, need, placed))
        return added, short

    def short_cells(self, paths):
        return {stage["inst"] for path in paths if float(path.get("slack", 0.0)) < self.margins.hold_ps
                for stage in self.engine.stages(path) if stage["inst"]}

    def repair_options(self, endpoint, scene, need, paths, setup=None):
        """Delay cells for one hold endpoint, on the points of its short paths nearest the endpoint
        first, where no rule rules the point out and its setup slack in every setup scene less the
        guard covers the slow-to-fast ratio times the larger of the need and the cell's own delay."""
        engine = self.engine
        points, _, _ = engine.hold_points_of(endpoint, paths)
        if setup is None:
            setup = engine.point_setup(points)
        master = self.delay_master(engine.delay_masters(), need)
        if master is None:
            return
        slow = self.slow_ratio * max(need, engine.delay_ps.get(master, batches_assumed_delay()))
        for point in points:
            pin = self.netlist.split(point)
            if pin is None or engine.point_rule(*pin) is not None:
                continue
            slacks = [value for key, value in setup.get(point, {}).items()
                      if engine.corner[key] == engine.config.setup_corner]
            if not slacks or min(slacks) - self.margins.setup_guard_ps < slow:
                continue
            loads = (point,) if point == endpoint else tuple(engine.branch_loads(point, need, scene))
            candidate = engine.delay_candidate(master, point, loads)
            if candidate is not None:
                yield candidate

    def calibrate(self, added, after):
        """Each repair's gain on its endpoint, as the delay of its master at the hold corner. Only
        a cell on the endpoint pin counts, since on a branch the endpoint's other short paths cap
        the gain below the cell's delay, which the setup headroom of later repairs must cover."""
        for record in added:
            if record["point"] != record["endpoint"]:
                continue
            value = after[record["scene"]].hold.get(record["endpoint"])
            if value is not None and value > record["slack_ps"]:
                self.engine.delay_ps[record["master"]] = round(value - record["slack_ps"], 3)

    def delay_master(self, masters, need):
        if not masters:
            return None
        delays = {master: self.engine.delay_ps.get(master, batches_assumed_delay()) for master in masters}
        enough = [master for master in masters if delays[master] >= need]
        if enough:
            return min(enough, key=lambda master: (self.library.area(master), master))
        return max(masters, key=lambda master: (delays[master], master))

    def repair_record(self, endpoint, scene, slack, need, plan):
        legalization = plan.legalization
        pushed = len(legalization.moves) if legalization is not None else 0
        return {"endpoint": endpoint, "scene": scene, "slack_ps": round(slack, 3), "need_ps": round(need, 3),
                "cell": plan.new_inst, "master": plan.candidate.master, "point": plan.candidate.point,
                "displacement_um": round(plan.displacement_um, 3), "pushed": pushed,
                "halo_segment": self.engine.placement.halo_cut(plan.new_inst)}

    # CULPRITS
    def member_cells(self, key, plan):
        """The cells through which a member changes timing: the cell it edits, the cell it
        inserts and, for an insert, the driver whose load it changes."""
        loading = self.loading_cells(key, plan)
        if plan is not None and plan.candidate.action == "insert" and plan.candidate.net in self.netlist.nets:
            driver = self.netlist.driver(plan.candidate.net)
            if driver and driver[0] is not None:
                loading.add(driver[0])
        return loading

    def loading_cells(self, key, plan):
        """The member's cells whose input pins it changes: the edited or the inserted cell."""
        if plan is None:
            return {key} if key in self.netlist.insts else set()
        return {name for name in (plan.candidate.inst, plan.new_inst) if name}

    def named_keys(self, culprits, keys, chosen):
        """Members named by the culprits of a refusal, in member order: a member with a cell in
        the culprits' fan-in, or whose edited or inserted cell loads a net of it. A member whose
        own target did not gain is named directly."""
        cells, nets = self.culprit_cells(culprits)
        direct = {name for (_, check, name) in culprits if check == "target"}
        named = []
        for key in keys:
            plan = chosen.get(key)
            if key in direct or self.member_cells(key, plan) & cells or \
                    any(self.loads_any(inst, nets) for inst in self.loading_cells(key, plan)):
                named.append(key)
        return named

    def culprit_cells(self, culprits):
        """Cells in the fan-in of the endpoints that broke the rule, and for a pin over a limit
        the cells on its net too, with the nets of that fan-in."""
        cells = set()
        nets = set()
        for (scene, check, name) in culprits:
            if check == "target":
                continue
            if check == "drv":
                # DRV keys name the check before the pin
                name = name.split(" ", 1)[-1]
                pin = self.netlist.split(name)
                if pin is None:
                    continue
                net = self.netlist.net_of(*pin)
                if net in self.netlist.nets:
                    cells.update(inst for inst, _ in self.netlist.nets[net].pins if inst is not None)
            found, seen = self.fanin_nets(name)
            cells |= found
            nets |= seen
        return cells, nets

    def loads_any(self, inst, nets):
        cell = self.netlist.insts.get(inst)
        return cell is not None and any(cell.pins.get(pin) in nets for pin in self.library.inputs(cell.master))

    def culprit_members(self, culprits, members):
        """Members in the fan-in of the endpoints that broke the rule; for a pin over a limit, the
        members on its net and in its fan-in. A member that loads a net of the fan-in slows it
        through its input capacitance, so it is named too."""
        cells, nets = self.culprit_cells(culprits)
        return [member for member in members if member in cells or self.loads_any(member, nets)]

    # COMMIT
    def commit_batch(self, ident, label, chosen, plans, edits, after, repaired):
        from teco.engine import Plan, Candidate
        engine = self.engine
        engine.timer.broadcast("eco::commit")
        engine.placement.commit()
        engine.netlist.commit()
        engine.parasitics.commit()
        engine.open_outcome = None
        engine.commits += 1
        engine.changes.add(ident, edits)
        engine.acceptor.commit(engine.current, after)
        area = sum(plan.area for plan in plans)
        engine.area_used += area
        engine.current = after
        engine.timing_version += 1
        engine.whole_state_version = engine.timing_version
        summary = engine.timer.summary()
        for scene in engine.scenes:
            engine.tns[scene] = {"setup": float(summary[scene].get("tns_ps", tns(after[scene].setup))),
                                 "hold": float(summary[scene].get("hold_tns_ps", tns(after[scene].hold)))}
        counts = engine.pass_counts[self.pass_name]
        for plan in plans:
            for edit in plan.edits:
                name = edit[0]
                if name == "swap":
                    name = plan.candidate.action if edit[1] == plan.candidate.inst else "swap"
                engine.edit_counts[name] += 1
                counts[name] += 1
        counts["commits"] += 1
        figures = engine.pass_figures[self.pass_name]
        figures["batches_committed"] += 1
        figures["members_committed"] += len(chosen)
        figures["repairs_committed"] += len(repaired)
        affected = sorted({inst for plan in plans for inst in plan.affected} |
                          {plan.new_inst for plan in plans if plan.new_inst})
        engine.note_predicted(Plan(Candidate("batch", "batch"), ident, edits, affected, [], area, 0.0), after)
        engine.check_netcap(sorted(engine.trial_nets))
        engine.before_cache = {}
        self.repairs.extend(repaired)
        self.committed(ident, label, chosen, area, repaired)
        engine.log(f"commit {ident} {self.pass_name} batch {label} area {area:.3f} used {engine.area_used:.3f}")

    def committed(self, ident, label, chosen, area, repaired):
        self.batches.append({"ident": ident, "kind": label, "members": len(chosen), "repairs": len(repaired),
                             "area_um2": round(area, 4)})

    def note_log(self, log):
        """A drop-then-split run's batches in the pass figures."""
        self.engine.pass_figures[self.pass_name]["splits"] += log.splits


class SetupBatches(BatchTransactions):
    """The setup pass by batches: survey, Vt batches, size batches. Each batch is one transaction
    with its hold repairs, timed over the whole block and committed or undone whole."""

    def __init__(self, engine):
        super().__init__(engine, "setup")
        self.survey_table = None
        self.cells = {}
        self.removed_share = {}
        self.steps = {name: new_step() for name in ("survey", "vt", "size")}
        self.reservation = []
        self.vt_left = set()
        self.kind = "vt"

    # SURVEY
    def cone_pins(self):
        """Output pins below the setup guard in any setup scene, with the worst slack."""
        replies = self.timer.broadcast(f"q::survey {self.margins.setup_guard_ps}")
        worst = {}
        for scene in self.engine.setup_scenes():
            for name, slack in replies.get(scene, {}).get("pins", {}).items():
                name = self.timer.normalize(name)
                slack = float(slack)
                if name not in worst or slack < worst[name]:
                    worst[name] = slack
        return worst

    def figures(self, pins):
        """Each cell's figures from its output pin, per scene."""
        if not pins:
            return {}
        replies = self.timer.broadcast(f"q::cells {changes.tcl_list(sorted(pins))}")
        return {scene: {self.timer.normalize(name): record for name, record in reply.get("cells", {}).items()}
                for scene, reply in replies.items()}

    def stage_delay(self, inst, record, side):
        """Output arrival less the latest data input's (late) or the earliest's (early); a register's
        stage starts at its clock pin."""
        out = record.get(side)
        if out is None:
            return None
        cell = self.netlist.insts[inst]
        inputs = record.get("inputs", {})
        if "sink" in cell.flags:
            clocks = [pin for pin, net in cell.pins.items()
                      if net in self.netlist.nets and "clock" in self.netlist.nets[net].flags and pin in inputs]
            values = [inputs[pin].get(side) for pin in clocks]
        else:
            values = [item.get(side) for pin, item in inputs.items()
                      if cell.pins.get(pin) in self.netlist.nets
                      and "clock" not in self.netlist.nets[cell.pins.get(pin)].flags]
        values = [float(value) for value in values if value is not None]
        if not values:
            return None
        edge = max(values) if side == "late" else min(values)
        return max(0.0, float(out) - edge)

    def survey(self, what_if=True):
        begun = self.engine.clock()
        pins = self.cone_pins()
        # A failing endpoint's capturing register gains setup time from a faster flavor, though
        # its own output may have room; it joins the cone by its data pin
        for slack, endpoint, _ in self.engine.violations("setup", self.engine.setup_scenes()):
            pin = self.netlist.split(endpoint)
            if slack < 0.0 and pin and pin[0] is not None and "sink" in self.netlist.insts[pin[0]].flags:
                if not any(name.startswith(pin[0] + "/") for name in pins):
                    pins[endpoint] = slack
        records = self.figures(pins)
        setup_scenes = self.engine.setup_scenes()
        hold_scenes = self.engine.hold_scenes()
        fast = [scene for scene in hold_scenes if self.engine.corner[scene] != self.engine.config.setup_corner]
        cells = {}
        for pin, slack in pins.items():
            inst, name = self.netlist.split(pin) or (None, None)
            if inst is None or inst not in self.netlist.insts:
                continue
            delays = [self.stage_delay(inst, records[scene][pin], "late") for scene in setup_scenes
                      if pin in records.get(scene, {})]
            delays = [value for value in delays if value is not None]
            fast_delays = [self.stage_delay(inst, records[scene][pin], "early") for scene in fast
                           if pin in records.get(scene, {})]
            fast_delays = [value for value in fast_delays if value is not None]
            holds = [float(records[scene][pin]["hold"]) for scene in hold_scenes
                     if pin in records.get(scene, {}) and records[scene][pin].get("hold") is not None]
            slews = [float(records[scene][pin]["inputs"][item]["slew"]) for scene in setup_scenes
                     if pin in records.get(scene, {}) for item in records[scene][pin].get("inputs", {})
                     if records[scene][pin]["inputs"][item].get("slew") is not None]
            loads = [float(records[scene][pin]["load"]) for scene in setup_scenes
                     if pin in records.get(scene, {}) and records[scene][pin].get("load") is not None]
            entry = cells.get(inst)
            if entry is not None and entry["slack"] <= slack:
                continue
            if self.netlist.direction(inst, name) != "OUTPUT":
                delays, fast_delays = [], []
            cells[inst] = {"pin": pin, "slack": slack, "delay": max(delays, default=0.0),
                           "fast_delay": min(fast_delays, default=0.0), "hold": min(holds, default=None),
                           "slew": max(slews, default=0.0), "load": max(loads, default=0.0)}
        self.failing_behind(cells)
        self.cells = cells
        ratios = [cell["delay"] / cell["fast_delay"] for cell in cells.values() if cell["fast_delay"] > 1.0]
        if ratios:
            self.slow_ratio = statistics.median(ratios)
        table = self.table(cells)
        if what_if and self.vt_members(sorted(cells)):
            table["what_if"] = self.what_if(sorted(cells))
        self.survey_table = table
        self.reserve()
        self.steps["survey"]["seconds"] += self.engine.clock() - begun
        self.engine.log("survey " + " ".join(f"{key}={value}" for key, value in sorted(table.items())
                                             if not isinstance(value, (dict, list))))
        return table

    def failing_behind(self, cells):
        """Failing endpoints behind each cone cell, through cone cells, stopping at registers."""
        counts = {inst: 0 for inst in cells}
        failing = [item for item in self.engine.violations("setup", self.engine.setup_scenes()) if item[0] < 0.0]
        for _, endpoint, _ in failing:
            for inst in self.fanin(endpoint, within=cells):
                counts[inst] += 1
        for inst, count in counts.items():
            cells[inst]["behind"] = count

    def table(self, cells):
        flavors = {}
        steps = {}
        for inst in cells:
            master = self.netlist.insts[inst].master
            flavor = master.rsplit("_", 1)[-1] if "_ASAP7_75t_" in master else "other"
            flavors[flavor] = flavors.get(flavor, 0) + 1
            left = len(self.library.upsizes(master, 99)) if self.library.sizable(master) else 0
            key = str(min(left, 3)) + ("+" if left >= 3 else "")
            steps[key] = steps.get(key, 0) + 1
        shared = [cell for cell in cells.values()
                  if cell["hold"] is not None and cell["hold"] - ASSUMED_STEP_SHARE * cell["fast_delay"]
                  < self.margins.hold_ps]
        return {"cone_cells": len(cells), "by_flavor": flavors, "by_size_steps_left": steps,
                "vt_steppable": len(self.vt_members(sorted(cells))),
                "upsizable": len(self.size_members(sorted(cells))),
                "hold_exposed": len(shared),
                "hold_exposed_worst_ps": round(min((cell["hold"] for cell in shared), default=0.0), 3),
                "slow_to_fast_ratio": round(self.slow_ratio, 3)}

    def what_if(self, insts):
        """Every steppable cone cell one Vt step toward SLVT, timed and undone."""
        members = self.vt_members(insts)
        engine = self.engine
        before = engine.timer.summary()
        opened = self.open_batch("what_if", members, "vt")
        if opened is None:
            return {}
        plans, edits, area = opened
        timed = engine.clock()
        summary = engine.timer.summary()
        after_hold = engine.timer.endpoints("hold")
        engine.note_retime(engine.clock() - timed)
        pins = [self.cells[inst]["pin"] for inst in members if inst in self.cells]
        records = self.figures(pins)
        fast = [scene for scene in engine.hold_scenes() if engine.corner[scene] != engine.config.setup_corner]
        for inst in members:
            cell = self.cells.get(inst)
            if cell is None:
                continue
            after = [self.stage_delay(inst, records[scene][cell["pin"]], "early") for scene in fast
                     if cell["pin"] in records.get(scene, {})]
            after = [value for value in after if value is not None]
            if after and cell["fast_delay"] > 0.0:
                self.removed_share[inst] = max(0.0, (cell["fast_delay"] - min(after)) / cell["fast_delay"])
        engine.undo()
        again = engine.timer.summary()
        drift = max(abs(float(again[scene]["tns_ps"]) - float(before[scene]["tns_ps"])) for scene in engine.scenes)
        figures = {"members": len(members)}
        for scene in engine.scenes:
            figures[scene] = {"tns_ps": round(float(summary[scene]["tns_ps"]), 3),
                              "wns_ps": round(float(summary[scene]["wns_ps"]), 3),
                              "hold_below_margin": sum(1 for value in after_hold.get(scene, {}).values()
                                                       if value < self.margins.hold_ps),
                              "worst_hold_ps": round(min(after_hold.get(scene, {}).values(), default=0.0), 3)}
        figures["undo_drift_ps"] = round(drift, 4)
        shares = sorted(self.removed_share.values())
        if shares:
            figures["median_fast_share"] = round(statistics.median(shares), 4)
        engine.log(f"what-if {len(members)} Vt steps: " + " ".join(
            f"{scene} tns {figures[scene]['tns_ps']:.1f} hold<margin {figures[scene]['hold_below_margin']}"
            for scene in engine.scenes))
        return figures

    # HOLD RESERVATION
    def reserve(self):
        self.engine.reserve_hold()

    def predicted_debt(self):
        """Delay cells and area for the hold debt that the steps left to take would make: for each
        cone cell, the hold slack at its output against the fast-corner delay its step removes,
        plus a floor of one cell in a hundred cone cells."""
        engine = self.engine
        masters = engine.delay_masters()
        if not masters or not self.cells:
            return 0, 0.0
        smallest = min(masters, key=lambda master: (self.library.area(master), master))
        delay = engine.delay_ps.get(smallest, batches_assumed_delay())
        items = []
        for inst, cell in self.cells.items():
            if cell["hold"] is None or cell["slack"] >= self.margins.setup_guard_ps:
                continue
            share = self.removed_share.get(inst, ASSUMED_STEP_SHARE)
            items.append((cell["hold"], share * cell["fast_delay"]))
        floor = max(1, math.ceil(HOLD_FLOOR_SHARE * len(self.cells)))
        count, area = batches.hold_reservation(items, self.margins.hold_ps, delay, self.library.area(smallest), floor)
        self.reservation.append({"cells": count, "area_um2": round(area, 4)})
        return count, area

    # MEMBERS
    def vt_members(self, insts):
        found = []
        for inst in insts:
            if not self.netlist.vt_swappable(inst):
                continue
            master = self.netlist.insts[inst].master
            other = self.library.flavor_step(master, +1)
            if other and self.engine.allowed_master(other) and self.library.same_shapes(master, other) \
                    and self.library.width(other) == self.library.width(master):
                found.append(inst)
        return found

    def size_members(self, insts):
        found = []
        for inst in insts:
            if not self.netlist.touchable(inst):
                continue
            master = self.netlist.insts[inst].master
            bigger = [other for other in self.library.upsizes(master, 1) if self.engine.allowed_master(other)]
            if bigger:
                found.append(inst)
        return found

    def size_loss(self, inst):
        """What a size step's larger input pins cost the failing drivers upstream: the rise of
        each input net's capacitance, as a share of it, times that stage's delay and the failing
        endpoints behind it. A step removes at most the cell's own stage delay on each failing
        endpoint behind it, so a member whose loss is larger than that cannot pay."""
        engine = self.engine
        cell = self.netlist.insts[inst]
        master = self.member_master(inst, "size")
        if master is None:
            return 0.0
        corner = engine.config.setup_corner
        loss = 0.0
        for pin in self.library.inputs(cell.master):
            net = cell.pins.get(pin)
            if net not in self.netlist.nets or "clock" in self.netlist.nets[net].flags:
                continue
            driver = self.netlist.driver(net)
            upstream = self.cells.get(driver[0]) if driver and driver[0] is not None else None
            if upstream is None:
                continue
            capacitance = engine.parasitics.net_cap(net, corner)
            rise = engine.parasitics.pin_cap(corner, master, pin) - engine.parasitics.pin_cap(corner, cell.master, pin)
            if capacitance > 0.0 and rise > 0.0:
                loss += rise / capacitance * upstream["delay"] * upstream.get("behind", 0)
        return loss

    def member_master(self, inst, kind):
        master = self.netlist.insts[inst].master
        if kind == "vt":
            return self.library.flavor_step(master, +1)
        bigger = [other for other in self.library.upsizes(master, 1) if self.engine.allowed_master(other)]
        return bigger[0] if bigger else None

    # TRANSACTIONS
    def open_batch(self, ident, members, kind):
        """Plan, legalize and apply every member in one open transaction, in order. A member
        without room is left out. Returns the member plans, the edits and the area, or None."""
        opened = self.open_members(ident, members, lambda inst: self.member_options(inst, kind),
                                   self.steps[kind if kind in self.steps else "vt"])
        if opened is None:
            return None
        chosen, plans, edits = opened
        return plans, edits, sum(plan.area for plan in plans)

    def member_options(self, inst, kind):
        from teco.engine import Candidate
        master = self.member_master(inst, kind)
        if master is None:
            return []
        action = "swap" if kind == "vt" else "resize"
        return [Candidate(f"{action} {inst} {master}", action, inst=inst, master=master)]

    def settle(self, members, kind, step):
        """Give the nets that the batch will annotate their extracted reduction first, and time
        the block again, so that the batch is judged like for like. The master's pi model runs
        slower than the timer's own reduction of the extracted network (design review R25), and a
        size batch re-annotates every net of its members and of the neighbors it moves."""
        options = [self.member_options(inst, kind) for inst in members]
        count = self.settle_nets([items[0] for items in options if items], step)
        if count:
            self.engine.log(f"settled {count} nets before a {kind} batch: " + " ".join(
                f"{scene} tns {self.engine.tns[scene]['setup']:.1f}" for scene in self.engine.setup_scenes()))

    # ONE BATCH
    def try_batch(self, members, kind, step):
        """One batch as a transaction: members, then hold repairs, each round timed over the
        whole block; committed whole or undone whole."""
        if kind == "size":
            self.settle(members, kind, step)
        self.kind = kind
        return self.transact(members, lambda inst: self.member_options(inst, kind), step, self.judge, kind)

    def judge(self, chosen, plans, after, repaired):
        """The batch rule. The members' area counts against the area left to the setup pass, and
        their hold repairs' against the whole budget left, which the hold reservation holds."""
        engine = self.engine
        members = set(map(id, chosen.values()))
        repairs_area = sum(max(0.0, plan.area) for plan in plans if id(plan) not in members)
        total = max(0.0, sum(plan.area for plan in plans))
        area_left = min(engine.area_left("hold"), engine.area_left("setup") + repairs_area)
        return batches.judge_batch(engine.current, after, engine.acceptor.start, self.margins,
                                   engine.setup_scenes(), total, area_left)

    def committed(self, ident, label, chosen, area, repaired):
        super().committed(ident, label, chosen, area, repaired)
        self.steps[label]["members"] += len(chosen)

    # STEPS
    def run(self):
        engine = self.engine
        if not engine.any_violation("setup", engine.setup_scenes()):
            engine.reserve_hold()
            return
        engine.refresh()
        self.survey()
        self.vt_step()
        self.size_step()

    def may_go_on(self, step, limit):
        engine = self.engine
        return step["retimes"] < limit and engine.setup_time_left() and not engine.setup_goal_met()

    def step_batch(self, members, kind, limit):
        step = self.steps[kind]
        begun = self.engine.clock()
        log = batches.drop_then_split(members, lambda group: self.try_batch(group, kind, step),
                                      lambda verdict, group: getattr(verdict, "named", []),
                                      may_go_on=lambda: self.may_go_on(step, limit))
        step["accepted"] += len(log.accepted)
        step["refused"] += len(log.refusals)
        step["dropped"] += len(log.dropped)
        step["splits"] += log.splits
        step["left"] += len(log.left)
        step["seconds"] += self.engine.clock() - begun
        self.note_log(log)
        self.reserve_again()
        return log

    def reserve_again(self):
        if not self.cells:
            return
        pins = [cell["pin"] for cell in self.cells.values()]
        records = self.figures(pins)
        for inst, cell in list(self.cells.items()):
            slacks = [float(records[scene][cell["pin"]]["setup"]) for scene in self.engine.setup_scenes()
                      if cell["pin"] in records.get(scene, {}) and records[scene][cell["pin"]].get("setup") is not None]
            holds = [float(records[scene][cell["pin"]]["hold"]) for scene in self.engine.hold_scenes()
                     if cell["pin"] in records.get(scene, {}) and records[scene][cell["pin"]].get("hold") is not None]
            if slacks:
                cell["slack"] = min(slacks)
            if holds:
                cell["hold"] = min(holds)
        self.reserve()

    def vt_step(self):
        engine = self.engine
        widenings = 0
        sweeps = 1
        tried = set()
        while self.may_go_on(self.steps["vt"], VT_RETIMES):
            slacks = {inst: cell["slack"] for inst, cell in self.cells.items() if inst not in tried}
            worst = min((cell["slack"] for cell in self.cells.values()), default=0.0)
            # Only cells on paths below zero can gain TNS
            window = batches.vt_window(slacks, worst, 0.0, widenings)
            members = self.vt_members(window)[:VT_BATCH_LIMIT]
            if not members:
                if widenings + 1 < batches.WINDOW_STEPS:
                    widenings += 1
                    continue
                if sweeps >= VT_SWEEPS:
                    break
                # Members dropped for another's culprit are tried again from the present slacks,
                # while those left at the smallest batch size stay out
                sweeps += 1
                widenings = 0
                tried = set(self.vt_left)
                continue
            tried.update(members)
            log = self.step_batch(members, "vt", VT_RETIMES)
            self.vt_left.update(log.left)
            if log.accepted:
                widenings = min(widenings + 1, batches.WINDOW_STEPS - 1)
            engine.log(f"vt window {widenings} members {len(members)} in {len(log.accepted)} accepted batches, "
                       f"left {len(log.left)}")
            # A member that gained may step again once the window reaches it
            for group in log.accepted:
                tried.difference_update(group)

    def size_step(self):
        engine = self.engine
        tried = set()
        barren = 0
        while self.may_go_on(self.steps["size"], SIZE_RETIMES) and barren < SIZE_BARREN_BATCHES:
            failing = {inst: (cell["delay"], cell.get("behind", 0)) for inst, cell in self.cells.items()
                       if cell["slack"] < 0.0 and inst not in tried}
            ranked = self.size_members(batches.size_rank(failing))
            paying = [inst for inst in ranked if self.size_loss(inst) <= failing[inst][0] * failing[inst][1]]
            self.steps["size"]["unpaying"] = self.steps["size"].get("unpaying", 0) + len(ranked) - len(paying)
            tried.update(inst for inst in ranked if inst not in paying)
            members = paying[:SIZE_BATCH_LIMIT]
            if not members:
                break
            tried.update(members)
            log = self.step_batch(members, "size", SIZE_RETIMES)
            barren = 0 if log.accepted else barren + 1
            engine.log(f"size batch members {len(members)} in {len(log.accepted)} accepted batches, "
                       f"left {len(log.left)}")

    # REPORT
    def figures_for_report(self):
        return {"survey": self.survey_table, "steps": self.steps, "batches": self.batches,
                "hold_repairs": self.repairs, "members_removed_for_hold": self.removed_for_hold,
                "reservation": self.reservation}


def batches_assumed_delay():
    from teco.engine import ASSUMED_DELAY_PS
    return ASSUMED_DELAY_PS
