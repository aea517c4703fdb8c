from dataclasses import dataclass, field

from teco import batches
from teco.setup_pass import HOLD_DEBT_PATHS, HOLD_REPAIR_EXTRA_PS, BatchTransactions, new_step

# Hold and DRV batch settings, not configuration keys
MEMBER_COMMITS = 8
MEMBER_DROPS = 2
# Pins walked from a branch point's loads before its reach counts as too wide for a batch
REACH_LIMIT = 2000
# Drive an upsize must add over the overload ratio, for the wire it does not speed
DRV_UPSIZE_MARGIN = 1.1


@dataclass
class Member:
    key: str
    kind: str                   # hold or drv
    scene: str
    target: str                 # the endpoint, or the DRV key
    claims: set
    options: list = field(default_factory=list)    # (candidate, reach), in order of preference
    more: object = None                            # the rest, made when first needed


class RepairBatches(BatchTransactions):
    """Hold or DRV repairs in batches. Each batch takes one repair for each of its members from
    one timing state, members whose reach does not meet, and goes through drop-then-split down to
    single members. What is left goes to the search of one violation at a time."""

    def __init__(self, engine, kind):
        super().__init__(engine, kind)
        self.kind = kind
        self.step = dict(new_step(), repairs=0, removed_for_hold=0)
        self.members = {}
        self.excluded = set()
        self.drops = {}
        self.commits_of = {}
        self.sizes = []
        self.gains = {}
        # Members a batch may hold after the last ones, halved when they fared badly
        self.cap = batches.REPAIR_BATCH_LIMIT
        self.net_of = {}

    # STAGE
    def run(self):
        engine = self.engine
        if not self.pending_any():
            return 0
        begun = engine.clock()
        self.slow_ratio = engine.slow_ratio() or self.slow_ratio
        self.excluded = set()
        self.drops = {}
        self.commits_of = {}
        self.cap = batches.REPAIR_BATCH_LIMIT
        if engine.whole_state_version != engine.timing_version:
            engine.refresh()
            self.step["retimes"] += 1
        committed = 0
        while self.may_go_on():
            keys = self.select()
            if not keys:
                break
            count = self.settle_nets([self.members[key].options[0][0] for key in keys], self.step)
            if count:
                engine.log(f"batch {self.kind} settled {count} nets before the batch")
            members = self.step["members"]
            log = batches.drop_then_split(keys, self.try_batch, lambda verdict, group: getattr(verdict, "named", []),
                                          smallest=1, may_go_on=self.may_go_on)
            self.cap = batches.next_cap(len(keys), self.step["members"] - members)
            self.step["accepted"] += len(log.accepted)
            self.step["refused"] += len(log.refusals)
            self.step["dropped"] += len(log.dropped)
            self.step["splits"] += log.splits
            self.step["left"] += len(log.left)
            self.note_log(log)
            self.excluded.update(log.left)
            for key in log.dropped:
                self.drops[key] = self.drops.get(key, 0) + 1
                if self.drops[key] >= MEMBER_DROPS:
                    self.excluded.add(key)
            committed += len(log.accepted)
            engine.log(f"batch {self.kind} {len(keys)} members in {len(log.accepted)} accepted batches, "
                       f"{len(log.dropped)} dropped, left {len(log.left)}")
        self.step["seconds"] += engine.clock() - begun
        return committed

    def pending_any(self):
        engine = self.engine
        if self.kind == "hold":
            return engine.any_violation("hold", engine.hold_scenes())
        return any(amount > 0.0 for state in engine.current.values() for amount in state.drv.values())

    def seconds_left(self):
        engine = self.engine
        if self.kind == "hold":
            return engine.time_left()
        return engine.time_left() - engine.hold_time_reserve()

    def may_go_on(self):
        return self.seconds_left() > 0.0

    def size(self, count):
        size = min(self.cap, batches.batch_size(count, self.seconds_left(), self.engine.retime_cost(),
                                                batches.REPAIR_BATCH_LIMIT))
        if size:
            self.sizes.append(size)
        return size

    # MEMBERS
    def select(self):
        self.members = {}
        if self.kind == "hold":
            return self.select_hold()
        return self.select_drv()

    def select_hold(self):
        """Endpoints worst first, each with its first repair, admitted while its reach meets no
        other member's."""
        engine = self.engine
        pending = [(slack, endpoint, scene) for slack, endpoint, scene in engine.violations("hold", engine.hold_scenes())
                   if endpoint not in self.excluded and engine.tried.get(("hold", endpoint)) != round(slack, 3)]
        size = self.size(len(pending))
        looked = pending[:2 * size]
        paths = {endpoint: self.timer.paths(scene, endpoint, "hold", HOLD_DEBT_PATHS) for _, endpoint, scene in looked}
        points = set()
        for _, endpoint, _ in looked:
            points.update(engine.hold_points_of(endpoint, paths[endpoint])[0])
        setup = engine.point_setup(sorted(points))
        claims = set()
        keys = []
        area = self.engine.area_left(self.pass_name)
        for slack, endpoint, scene in looked:
            if len(keys) >= size:
                break
            need = self.margins.hold_ps - slack + HOLD_REPAIR_EXTRA_PS
            member = Member(endpoint, "hold", scene, endpoint, set(),
                            more=self.repair_options(endpoint, scene, need, paths[endpoint], setup))
            first = self.next_option(member)
            if first is None:
                self.excluded.add(endpoint)
                continue
            if first[1] & claims:
                continue
            cost = self.option_area(first[0])
            if cost > area:
                continue
            area -= cost
            member.claims = set(first[1])
            claims |= member.claims
            self.members[endpoint] = member
            keys.append(endpoint)
        return keys

    def next_option(self, member):
        for candidate in member.more or ():
            reach = self.reach(candidate)
            if reach is None:
                continue
            member.options.append((candidate, reach))
            return candidate, reach
        member.more = None
        return None

    def reach(self, candidate):
        """Endpoints whose arrival a delay cell moves: those fed by the loads it takes, through
        combinational cells. None where the walk passes the limit."""
        netlist = self.netlist
        found = set()
        seen = set()
        stack = list(candidate.loads)
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if len(seen) > REACH_LIMIT:
                return None
            pin = netlist.split(name)
            if pin is None:
                continue
            inst = pin[0]
            if inst is None or netlist.insts[inst].flags & {"sink", "macro"}:
                found.add(name)
                continue
            cell = netlist.insts[inst]
            for output in self.library.outputs(cell.master):
                net = cell.pins.get(output)
                if net in netlist.nets:
                    stack.extend(netlist.full(*item) for item in netlist.loads(net))
        return found

    def select_drv(self):
        """DRV pins worst first, one for each net, each with its repairs, admitted while the nets
        they touch meet no other member's."""
        engine = self.engine
        netlist = self.netlist
        worst = {}
        for scene in engine.scenes:
            for key, amount in engine.current[scene].drv.items():
                if amount > 0.0 and (key not in worst or amount > worst[key][0]):
                    worst[key] = (amount, scene)
        # A net whose member left the batches leaves with it
        gone = {self.net_of[key] for key in self.excluded if key in self.net_of}
        nets = {}
        for key, (amount, scene) in sorted(worst.items(), key=lambda item: (-item[1][0], item[0])):
            if key in self.excluded or engine.tried.get(("drv", key)) == round(amount, 3):
                continue
            pin = netlist.split(key.partition(" ")[2])
            net = netlist.net_of(*pin) if pin is not None else None
            if net is None or net not in netlist.nets or engine.net_rule(net):
                self.excluded.add(key)
                continue
            if net not in gone:
                nets.setdefault(net, (key, scene))
        size = self.size(len(nets))
        looked = list(nets.items())[:2 * size]
        records = engine.timer.pins(sorted({key.partition(" ")[2] for _, (key, _) in looked}), drv_only=True)
        hold = engine.load_hold(sorted({netlist.name(*item) for net, _ in looked for item in netlist.loads(net)
                                        if item[0] is not None}))
        claims = set()
        keys = []
        area = self.engine.area_left(self.pass_name)
        for net, (key, scene) in looked:
            if len(keys) >= size:
                break
            kind, _, pin = key.partition(" ")
            self.net_of[key] = net
            # The ratio is to the guarded limit, which an upsize must clear
            share = engine.timer.guard_share(kind)
            ratios = [float(record[pin][kind]) / (float(record[pin][f"{kind}_limit"]) * (1.0 - share))
                      for record in records.values() if pin in record
                      and record[pin].get(kind) is not None and record[pin].get(f"{kind}_limit")]
            options = self.drv_options(kind, net, max(ratios, default=1.0), hold)
            if not options:
                self.excluded.add(key)
                continue
            touched = set()
            for candidate in options:
                touched |= set(netlist.nets_of(candidate.inst)) if candidate.action == "resize" else {candidate.net}
            cost = self.option_area(options[0])
            if touched & claims or cost > area:
                continue
            area -= cost
            claims |= touched
            self.members[key] = Member(key, "drv", scene, key, touched, [(candidate, touched) for candidate in options])
            keys.append(key)
        return keys

    def option_area(self, candidate):
        """Area a repair adds, never below zero; members are admitted while theirs fits the area left."""
        if candidate.action == "insert":
            return self.library.area(candidate.master)
        return max(0.0, self.library.area(candidate.master) - self.library.area(self.netlist.insts[candidate.inst].master))

    def drv_options(self, kind, net, ratio, hold=None):
        """Repairs in order of preference. For slew, the driver's smallest upsize whose drive covers
        the overload ratio comes first, then the buffers. A capacitance limit set on the design does
        not grow with the driver, so for capacitance the buffers come first. The largest upsize
        comes last where no upsize covers the ratio."""
        from teco.engine import Candidate, drive_of
        engine = self.engine
        netlist = self.netlist
        driver = netlist.driver(net)
        upsizes = []
        covering = []
        if kind in ("slew", "cap") and driver and driver[0] is not None and netlist.touchable(driver[0]):
            master = netlist.insts[driver[0]].master
            larger = [other for other in self.library.upsizes(master, 99) if engine.allowed_master(other)]
            drive = drive_of(master)
            covering = [other for other in larger if drive > 0.0 and drive_of(other) >= drive * ratio * DRV_UPSIZE_MARGIN]
            chosen = covering[:1] or larger[-1:]
            upsizes = [Candidate(f"resize {driver[0]} {other}", "resize", inst=driver[0], master=other) for other in chosen]
        buffers = []
        if engine.config.buffer_masters:
            for share in engine.drv_shares(net, hold):
                candidate = engine.buffer_candidate(engine.config.buffer_masters[0], net, share)
                if candidate is not None and all(item.name != candidate.name for item in buffers):
                    buffers.append(candidate)
        if kind == "slew" and covering:
            return upsizes + buffers
        return buffers + upsizes

    def options_of(self, key):
        """A member's repairs in order. Those past the first are made when the earlier ones have
        no room, and taken only where their reach meets no other member of the batch."""
        member = self.members[key]
        others = set()
        for other in self.group:
            if other != key and other in self.members:
                others |= self.members[other].claims
        index = 0
        while True:
            if index < len(member.options):
                candidate, reach = member.options[index]
            else:
                found = self.next_option(member)
                if found is None:
                    return
                candidate, reach = found
            index += 1
            if reach & others:
                continue
            member.claims |= reach
            yield candidate

    def left_without_room(self, key):
        self.excluded.add(key)

    # ONE BATCH
    def try_batch(self, keys):
        verdict = self.transact(keys, self.options_of, self.step, self.judge, self.kind)
        # Members taken out for hold debt without a repair go to the search
        self.step["removed_for_hold"] += len(self.last_removed)
        self.excluded.update(self.last_removed)
        return verdict

    def judge(self, chosen, plans, after, repaired):
        engine = self.engine
        targets = {key: (self.members[key].scene, self.members[key].kind, self.members[key].target) for key in chosen}
        verdict = batches.judge_repair_batch(engine.current, after, engine.acceptor.start, self.margins,
                                             engine.acceptor.allowance, targets,
                                             max(0.0, sum(plan.area for plan in plans)),
                                             engine.area_left(self.pass_name))
        self.gains = {}
        if verdict.accepted and self.kind == "hold":
            for key, plan in chosen.items():
                scene = self.members[key].scene
                gain = after[scene].hold.get(key, 0.0) - engine.current[scene].hold.get(key, 0.0)
                if gain > 0.0 and plan.candidate.point == key:
                    self.gains[plan.candidate.master] = round(gain, 3)
        return verdict

    def committed(self, ident, label, chosen, area, repaired):
        super().committed(ident, label, chosen, area, repaired)
        engine = self.engine
        engine.delay_ps.update(self.gains)
        for key in chosen:
            engine.reasons.pop((self.kind, key), None)
            self.commits_of[key] = self.commits_of.get(key, 0) + 1
            if self.commits_of[key] >= MEMBER_COMMITS:
                self.excluded.add(key)
        for record in repaired:
            engine.reasons.pop(("hold", record["endpoint"]), None)
        self.step["members"] += len(chosen)
        self.step["repairs"] += len(repaired)

    # REPORT
    def figures_for_report(self):
        return {"step": self.step, "batches": self.batches, "hold_repairs": self.repairs, "sizes": self.sizes}
