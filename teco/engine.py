import fnmatch
import hashlib
import math
import re
import time
from dataclasses import dataclass, field

from teco import changes
from teco.spef import canonical
from teco.accept import Acceptor, SceneState, cost, rank, tns, tns_growth
from teco.repair_pass import RepairBatches
from teco.setup_pass import SEARCH_TRIALS_PER_CHOICE, SEARCH_TRIALS_PER_ENDPOINT, SetupBatches

# ASAP7 names: flavor suffix slow to fast, size family before the drive
FLAVOR = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavor>SL|R|L)$")
FLAVORS = ("R", "L", "SL")
SIZE = re.compile(r"^(?P<family>.+?)x(?P<drive>\d*p?\d+[A-Za-z]*)$")
POWER_PINS = {"VDD", "VSS", "VPWR", "VGND"}

PASSES = ("drv", "setup", "hold", "check")
PASS_FIGURES = ("retimes", "trials", "batches_tried", "batches_committed", "splits", "members_committed",
                "repairs_committed")
PROOF_CODES = ("setup_headroom", "no_room", "dont_touch", "clock_gating", "clock_net", "port_path", "macro_pin")

# Engine settings, not configuration keys
SETUP_STOP_FRACTION = 0.20
HOLD_TIME_SHARE = 1.0 / 3.0
WRITE_SHARE = 0.05
NETCAP_TOLERANCE_FF = 0.01
SETUP_UPSIZES = 4
SETUP_UPSIZE_REACH = 3.0
SETUP_DOWNSIZES = 3
SETUP_LOAD_CELLS_PER_PATH = 8
SETUP_LOAD_DOWNSIZES = 3
SETUP_LOAD_SLACK_PS = 20.0
SETUP_ISOLATION_NETS = 4
SETUP_ISOLATION_MASTERS = 2
SETUP_FOLLOW_UPS = 8
SETUP_COMMITS_PER_ENDPOINT = 3
# Paths to a failing endpoint read for the parallel-path bound on each candidate's gain
SETUP_BOUND_PATHS = 20
# Float noise in a path's slack against the endpoint's, and in a pin's capacitance
BOUND_EPSILON_PS = 1e-3
BOUND_EPSILON_FF = 1e-6
# Margin of the unloading estimate over a stage's delay per unit of capacitance
UNLOAD_ESTIMATE_FACTOR = 2.0
HOLD_COMMITS_PER_ENDPOINT = 8
HOLD_BRANCH_POINTS = 4
PROOF_PATHS = 16
ASSUMED_DELAY_PS = 10.0
# Re-time cost until one is measured, and how many recent timings its median takes
ASSUMED_RETIME_S = 10.0
RETIME_SAMPLES = 8
ENDPOINT_LIMIT = 1000000
# Checks whose limit the DRV guard lowers
GUARDED_CHECKS = ("slew", "cap")
# A DRV buffer is offered on the loads with the least hold slack where one of them lies this close
# over the hold margin. Buffering 33 of 49 reset loads took 7.1 ps from a kept removal check.
DRV_HOLD_BAND_PS = 10.0


class InternalError(Exception):
    """The master and the workers disagree; the run stops with status 3."""


class TrialError(Exception):
    """A worker refused an edit or a query inside a trial; the trial is undone and rejected."""


# LIBRARY
def split_master(name):
    match = FLAVOR.match(name)
    if not match:
        return name, None
    return match.group("base"), match.group("flavor")


def drive_of(name):
    """Drive strength from the name: x2 is 2, xp5 0.5, x1p5 1.5, x4f 4."""
    base, _ = split_master(name)
    match = SIZE.match(base)
    if not match:
        return 0.0
    digits = re.match(r"(\d*)p?(\d*)", match.group("drive"))
    whole, fraction = digits.group(1), digits.group(2)
    if "p" in match.group("drive"):
        return float(f"{whole or 0}.{fraction or 0}")
    return float(whole or 0)


def family_of(name):
    base, flavor = split_master(name)
    match = SIZE.match(base)
    if flavor is None or not match:
        return None
    return match.group("family")


class Library:
    def __init__(self, masters, families=("*",), physical_only=()):
        self.masters = masters
        self.family_globs = list(families)
        self.physical_only = list(physical_only)
        self.groups = {}
        for name in sorted(masters):
            family = family_of(name)
            if family is None or self.is_physical(name):
                continue
            self.groups.setdefault((family, split_master(name)[1]), []).append(name)
        # By drive strength: some x1 cells are larger than their x2 twins (XNOR2x1 against XNOR2x2)
        for key in self.groups:
            self.groups[key].sort(key=lambda name: (drive_of(name), self.area(name), name))

    def is_physical(self, name):
        entry = self.masters.get(name, {})
        return bool(entry.get("physical")) or any(fnmatch.fnmatchcase(name, glob) for glob in self.physical_only)

    def width(self, name):
        return self.masters[name]["width"]

    def area(self, name):
        return float(self.masters[name].get("area_um2", 0.0))

    def signal_pins(self, name):
        pins = self.masters[name].get("pins", {})
        return {pin: entry.get("dir", "INPUT") for pin, entry in sorted(pins.items())
                if pin not in POWER_PINS and entry.get("dir") != "INOUT"}

    def inputs(self, name):
        return [pin for pin, direction in self.signal_pins(name).items() if direction == "INPUT"]

    def outputs(self, name):
        return [pin for pin, direction in self.signal_pins(name).items() if direction == "OUTPUT"]

    def same_shapes(self, first, second):
        one = self.masters[first].get("pins", {})
        other = self.masters[second].get("pins", {})
        if sorted(one) != sorted(other):
            return False
        return all(sorted(map(tuple, one[pin].get("shapes", []))) == sorted(map(tuple, other[pin].get("shapes", [])))
                   for pin in one)

    def sizable(self, name):
        family = family_of(name)
        return family is not None and any(fnmatch.fnmatchcase(family, glob) for glob in self.family_globs)

    def members(self, name):
        """Masters of the same family and flavor with the same pins, smallest first."""
        family = family_of(name)
        if family is None or not self.sizable(name):
            return [name]
        pins = self.signal_pins(name)
        return [other for other in self.groups.get((family, split_master(name)[1]), [name])
                if self.signal_pins(other) == pins]

    def upsizes(self, name, count):
        members = self.members(name)
        index = members.index(name) if name in members else len(members)
        bigger = [other for other in members[index + 1:] if drive_of(other) > drive_of(name)]
        return bigger[:count]

    def downsize(self, name):
        members = self.members(name)
        index = members.index(name) if name in members else 0
        smaller = [other for other in members[:index] if drive_of(other) < drive_of(name)]
        return smaller[-1] if smaller else None

    def flavor_step(self, name, toward):
        """The flavor that many steps toward SLVT (positive) or RVT (negative)."""
        base, flavor = split_master(name)
        if flavor is None or not self.sizable(name):
            return None
        index = FLAVORS.index(flavor) + toward
        if not 0 <= index < len(FLAVORS):
            return None
        other = f"{base}_ASAP7_75t_{FLAVORS[index]}"
        if other not in self.masters or self.signal_pins(other) != self.signal_pins(name):
            return None
        return other


def smaller_sizes(library, name, count):
    """Up to count smaller members of the family, nearest first and the smallest always among
    them, since a weak driver can gain most from the smallest input."""
    members = library.members(name)
    index = members.index(name) if name in members else 0
    smaller = [other for other in members[:index] if drive_of(other) < drive_of(name)]
    smaller.reverse()
    if count <= 0 or not smaller:
        return []
    if len(smaller) <= count:
        return smaller
    if count == 1:
        return smaller[:1]
    picks = [smaller[round(step * (len(smaller) - 1) / (count - 1))] for step in range(count)]
    return list(dict.fromkeys(picks))


def larger_sizes(library, name, count, reach):
    """Up to count larger members of the family, nearest first, with at most reach times the
    drive. ASAP7's buffers are not monotonic in their drive (BUFx4 and BUFx5 are far slower
    than BUFx4f and BUFx6f at the slow corner), so the next size alone can miss the gain."""
    members = library.members(name)
    index = members.index(name) if name in members else len(members)
    drive = drive_of(name)
    larger = [other for other in members[index + 1:] if drive < drive_of(other) <= reach * drive]
    return larger[:count]


def choosable_masters(dump, config):
    """Every master the engine may place: listed delay and buffer cells and the size families in use."""
    library = Library(dump["masters"], config.families, config.physical_only)
    chosen = set(config.delay_masters) | set(config.buffer_masters)
    seeds = set(chosen)
    for inst in dump["insts"]:
        flags = set(inst.get("flags", []))
        if flags & {"macro", "physical", "filler", "clock"}:
            continue
        if "sink" in flags:
            # Registers take Vt steps only, so only their own size in the other flavors
            base, _ = split_master(inst["master"])
            for flavor in FLAVORS:
                variant = f"{base}_ASAP7_75t_{flavor}"
                if variant != inst["master"] and variant in library.masters \
                        and library.same_shapes(inst["master"], variant):
                    chosen.add(variant)
            continue
        seeds.add(inst["master"])
    for name in sorted(seeds):
        if name not in library.masters or not library.sizable(name):
            continue
        base, _ = split_master(name)
        for flavor in FLAVORS:
            variant = f"{base}_ASAP7_75t_{flavor}"
            if variant in library.masters and not library.is_physical(variant):
                chosen.update(library.members(variant))
    return sorted(chosen)


# NETLIST
@dataclass
class Inst:
    name: str
    master: str
    x: int
    y: int
    orient: str
    status: str
    flags: set
    pins: dict


@dataclass
class Net:
    name: str
    flags: set
    pins: list
    length_um: float = 0.0


class Netlist:
    """Connectivity and places as the workers hold them, with an undo journal."""

    def __init__(self, dump, library, fillers=(), dont_touch_nets=()):
        self.library = library
        self.dbu = dump.get("dbu", 1000)
        self.row_height = dump.get("site", {}).get("height", 0)
        self.insts = {}
        self.nets = {}
        self.ports = {}
        self.offsets = {}
        self.journal = None
        # Counts every change of connections, undos included, so a cache keyed by it never goes stale
        self.version = 0
        for entry in dump["insts"]:
            flags = set(entry.get("flags", []))
            if "filler" in flags or any(fnmatch.fnmatchcase(entry["master"], glob) for glob in fillers):
                continue
            if self.row_height and entry["master"] in library.masters:
                if library.masters[entry["master"]].get("height", 0) > self.row_height:
                    flags.add("multirow")
            self.insts[entry["name"]] = Inst(entry["name"], entry["master"], entry["x"], entry["y"],
                                             entry.get("orient", "R0"), entry.get("status", "PLACED"),
                                             flags, dict(entry.get("pins", {})))
        for port in dump.get("ports", []):
            self.ports[port["name"]] = port
        extra = set(dont_touch_nets)
        for entry in dump["nets"]:
            flags = set(entry.get("flags", []))
            if entry["name"] in extra:
                flags.add("dont_touch")
            pins = []
            for pin in entry.get("pins", []):
                inst = pin.get("inst")
                if inst is not None and inst not in self.insts:
                    continue
                pins.append((inst, pin["pin"]))
                if inst is not None:
                    place = self.insts[inst]
                    self.offsets[(inst, pin["pin"])] = (pin.get("x", place.x) - place.x, pin.get("y", place.y) - place.y)
            self.nets[entry["name"]] = Net(entry["name"], flags, pins, entry.get("length_um", 0.0))
        # The timer may report names without the database's escapes, so both forms are looked up
        self.pin_names = {}
        for inst in self.insts.values():
            for pin in inst.pins:
                self.add_pin_name(inst.name, pin)
        for port in self.ports:
            self.add_pin_name(None, port)

    # NAMES
    @staticmethod
    def full(inst, pin):
        """The database's name of a pin, which every name in the master follows."""
        return pin if inst is None else f"{inst}/{pin}"

    name = full

    def internal(self, name):
        pin = self.pin_names.get(name)
        return name if pin is None else self.full(*pin)

    def add_pin_name(self, inst, pin):
        self.pin_names[self.full(inst, pin)] = (inst, pin)
        self.pin_names.setdefault(canonical(self.full(inst, pin)), (inst, pin))

    def drop_pin_name(self, inst, pin):
        for key in (self.full(inst, pin), canonical(self.full(inst, pin))):
            if self.pin_names.get(key) == (inst, pin):
                del self.pin_names[key]

    def split(self, name):
        return self.pin_names.get(name)

    def direction(self, inst, pin):
        if inst is None:
            return "OUTPUT" if self.ports.get(pin, {}).get("dir") == "INPUT" else "INPUT"
        return self.library.signal_pins(self.insts[inst].master).get(pin, "INPUT")

    def net_of(self, inst, pin):
        if inst is None:
            for net in sorted(self.nets):
                if (None, pin) in self.nets[net].pins:
                    return net
            return None
        return self.insts[inst].pins.get(pin)

    def driver(self, net):
        for inst, pin in self.nets[net].pins:
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return sorted((item for item in self.nets[net].pins if self.direction(*item) != "OUTPUT"),
                      key=lambda item: self.full(*item))

    def pin_place(self, inst, pin):
        if inst is None:
            port = self.ports.get(pin, {})
            return port.get("x", 0), port.get("y", 0)
        place = self.insts[inst]
        dx, dy = self.offsets.get((inst, pin), (0, 0))
        return place.x + dx, place.y + dy

    def nets_of(self, inst):
        return sorted(net for net in set(self.insts[inst].pins.values()) if net)

    def std_area(self):
        total = 0.0
        for inst in self.insts.values():
            if inst.flags & {"macro", "physical", "filler"} or self.library.is_physical(inst.master):
                continue
            total += self.library.area(inst.master)
        return total

    def is_clock_gating(self, name):
        inst = self.insts[name]
        if "clock" not in inst.flags:
            return False
        return any(net and "clock" not in self.nets[net].flags for pin, net in inst.pins.items()
                   if self.direction(name, pin) == "INPUT" and net in self.nets)

    def vt_swappable(self, name):
        """A cell that may take a Vt step in place. Registers may, though they may not move or
        resize, since a step with the same pin shapes leaves their clock pin where it was."""
        inst = self.insts.get(name)
        if inst is None or inst.flags & {"macro", "clock", "dont_touch", "physical", "filler", "multirow"}:
            return False
        if inst.status == "FIXED":
            return False
        return not any(net in self.nets and "dont_touch" in self.nets[net].flags for net in inst.pins.values())

    def touchable(self, name):
        """A cell the engine may swap, resize or move."""
        inst = self.insts.get(name)
        if inst is None or inst.flags & {"macro", "clock", "sink", "dont_touch", "physical", "filler", "multirow"}:
            return False
        if inst.status == "FIXED":
            return False
        return not any(net in self.nets and self.nets[net].flags & {"clock", "dont_touch"}
                       for net in inst.pins.values())

    # EDITS
    def begin(self):
        self.journal = []

    def commit(self):
        self.journal = None

    def rollback(self):
        for undo in reversed(self.journal or []):
            undo()
        self.journal = None

    def swap(self, name, master):
        inst = self.insts[name]
        old = inst.master
        inst.master = master
        self.journal.append(lambda: setattr(inst, "master", old))

    def move(self, name, x, y, orient):
        inst = self.insts[name]
        old = (inst.x, inst.y, inst.orient)
        inst.x, inst.y, inst.orient = x, y, orient

        def undo():
            inst.x, inst.y, inst.orient = old
        self.journal.append(undo)

    def insert(self, name, master, net, new_net, loads, x, y, orient):
        in_pin = self.library.inputs(master)[0]
        out_pin = self.library.outputs(master)[0]
        inst = Inst(name, master, x, y, orient, "PLACED", set(), {in_pin: net, out_pin: new_net})
        width = self.library.width(master)
        height = self.library.masters[master].get("height", self.row_height)
        self.insts[name] = inst
        self.offsets[(name, in_pin)] = (width // 4, height // 2)
        self.offsets[(name, out_pin)] = (3 * width // 4, height // 2)
        old_pins = list(self.nets[net].pins)
        moved = [self.pin_names[load] for load in loads]
        self.nets[net].pins = [item for item in old_pins if item not in moved] + [(name, in_pin)]
        self.nets[new_net] = Net(new_net, set(), [(name, out_pin)] + moved)
        for load_inst, load_pin in moved:
            self.insts[load_inst].pins[load_pin] = new_net
        self.add_pin_name(name, in_pin)
        self.add_pin_name(name, out_pin)
        self.version += 1

        def undo():
            self.version += 1
            for load_inst, load_pin in moved:
                self.insts[load_inst].pins[load_pin] = net
            self.nets[net].pins = old_pins
            del self.nets[new_net]
            del self.insts[name]
            self.drop_pin_name(name, in_pin)
            self.drop_pin_name(name, out_pin)
        self.journal.append(undo)


# TIMER
class Timer:
    """The worker pool seen as a timer. Replies are JSON objects, times in ps."""

    def __init__(self, pool, scenes, normalize=None, drv_guard=0.0):
        self.pool = pool
        self.scenes = list(scenes)
        self.normalize = normalize or (lambda name: name)
        self.drv_guard = drv_guard
        # Limit of every DRV pin read, by scene and key, so that its excess over the limit itself is known
        self.drv_limits = {}

    def broadcast(self, command, strict=True):
        if strict:
            return self.pool.broadcast(command)
        replies = self.pool.broadcast(command, strict=False)
        errors(replies.items(), command)
        return replies

    def each(self, commands, strict=True):
        """Scene-specific command lists, sent side by side where the pool allows it."""
        if hasattr(self.pool, "scatter"):
            replies = self.pool.scatter(commands, strict=strict)
        else:
            replies = {scene: [self.pool.call(scene, command, strict=strict) for command in lines]
                       for scene, lines in commands.items()}
        if not strict:
            errors(((scene, reply) for scene, items in replies.items() for reply in items), "annotation")
        return replies

    def summary(self):
        return self.broadcast("q::summary")

    def endpoints(self, kind, limit=ENDPOINT_LIMIT):
        replies = self.broadcast(f"q::endpoints {kind} {limit}")
        return {scene: {self.normalize(item["pin"]): float(item["slack"]) for item in reply.get("endpoints", [])}
                for scene, reply in replies.items()}

    def drv(self):
        """Excess of every DRV pin over its guarded limit, by scene."""
        replies = self.broadcast(f"q::drv {self.drv_guard:g}" if self.drv_guard > 0.0 else "q::drv")
        found = {}
        for scene, reply in replies.items():
            table = {}
            for item in reply.get("drv", []):
                key = f"{item['kind']} {self.normalize(item['pin'])}"
                amount = drv_amount(item["kind"], item.get("value", 0.0), item.get("limit", 0.0), self.drv_guard)
                if amount > 0.0:
                    table[key] = amount
                    self.drv_limits[(scene, key)] = float(item["limit"])
            found[scene] = table
        return found

    def pin_drv(self, scene, name, record):
        found = pin_drv(name, record, self.drv_guard)
        for key in found:
            self.drv_limits[(scene, key)] = float(record[f"{key.partition(' ')[0]}_limit"])
        return found

    def guard_share(self, kind):
        return self.drv_guard if kind in GUARDED_CHECKS else 0.0

    def over_limit(self, scene, key, amount):
        """Excess over the limit itself of a pin whose excess over the guarded limit is amount."""
        if key.partition(" ")[0] not in GUARDED_CHECKS or (scene, key) not in self.drv_limits:
            return amount
        return amount - self.drv_guard * self.drv_limits[(scene, key)]

    def cone(self, pins, strict=True):
        replies = self.broadcast(f"q::cone {changes.tcl_list(pins)}", strict)
        return {scene: ({self.normalize(name): float(value["setup"]) for name, value in reply.get("endpoints", {}).items()
                         if value.get("setup") is not None},
                        {self.normalize(name): float(value["hold"]) for name, value in reply.get("endpoints", {}).items()
                         if value.get("hold") is not None})
                for scene, reply in replies.items()}

    def pins(self, pins, strict=True, drv_only=False):
        replies = self.broadcast(f"q::pins {changes.tcl_list(pins)}{' drv_only' if drv_only else ''}", strict)
        return {scene: {self.normalize(name): record for name, record in reply.get("pins", {}).items()}
                for scene, reply in replies.items()}

    def paths(self, scene, pin, kind, count):
        reply = self.pool.call(scene, f"q::paths {changes.tcl_word(pin)} {kind} {count}")
        return reply.get("paths", [])

    def netcap(self, nets):
        replies = self.broadcast(f"q::netcap {changes.tcl_list(nets)}")
        return {scene: {name: float(value) for name, value in reply.get("nets", {}).items()}
                for scene, reply in replies.items()}

    def pin_caps(self, nets):
        """Pin capacitance of each net as the timer counts it, port loads included."""
        replies = self.broadcast(f"q::netcap {changes.tcl_list(nets)}")
        return {scene: {name: float(detail["pin_ff"]) for name, detail in reply.get("detail", {}).items()}
                for scene, reply in replies.items()}


def errors(replies, command):
    found = [f"{scene}: {reply.get('message')}" for scene, reply in replies if reply.get("error")]
    if found:
        raise TrialError(f"{command[:60]}: {'; '.join(found)}")


def drv_amount(kind, value, limit, guard=0.0):
    """Excess over the limit less the guard. A reroute moves slew and capacitance, never a fanout."""
    if limit is None or value is None:
        return 0.0
    share = guard if kind in GUARDED_CHECKS else 0.0
    return float(value) - float(limit) * (1.0 - share)


def pin_drv(name, record, guard=0.0):
    found = {}
    for kind in ("slew", "cap", "fanout"):
        value = record.get(kind)
        limit = record.get(f"{kind}_limit")
        if value is None or limit is None:
            continue
        amount = drv_amount(kind, value, limit, guard)
        if amount > 0.0:
            found[f"{kind} {name}"] = amount
    return found


# CANDIDATES AND TRIALS
@dataclass
class Candidate:
    name: str
    action: str                 # swap, resize or insert
    inst: str = None
    master: str = None
    net: str = None
    loads: tuple = ()
    x: int = 0
    y: int = 0
    role: str = "buffer"
    point: str = None           # hold insertion point


@dataclass
class Plan:
    candidate: Candidate
    ident: int
    edits: list
    affected: list
    nets: list
    area: float
    displacement_um: float
    legalization: object = None
    new_inst: str = None
    new_net: str = None


@dataclass
class Outcome:
    plan: Plan
    accepted: bool
    reason: str
    gain: float = 0.0
    rank_gain: float = 0.0
    cost: float = 0.0
    before: dict = field(default_factory=dict)
    after: dict = field(default_factory=dict)
    touched: list = field(default_factory=list)


@dataclass
class Left:
    code: str
    figures: dict
    unfixable: bool = False


class Engine:
    def __init__(self, config, dump, pool, placement, parasitics, log=None, clock=time.monotonic, started=None):
        self.trial_nets = set()
        self.annotated = False
        self.master_restores = False
        self.restored = set()
        self.config = config
        self.margins = config.margins
        self.library = Library(dump["masters"], config.families, config.physical_only)
        self.allowed = set(choosable_masters(dump, config))
        self.netlist = Netlist(dump, self.library, config.fillers, config.dont_touch_nets)
        self.placement = placement
        self.parasitics = parasitics
        self.scenes = config.scene_names()
        self.corner = {f"{mode}:{corner}": corner for mode, corner in config.scenes}
        self.mode = {f"{mode}:{corner}": mode for mode, corner in config.scenes}
        self.timer = Timer(pool, self.scenes, self.netlist.internal, self.margins.drv_guard)
        self.log_file = log
        self.clock = clock
        self.started = clock() if started is None else started
        self.deadline = self.started + config.minutes * 60.0 * (1.0 - WRITE_SHARE)
        self.changes = changes.ChangeList()
        self.commits = 0
        self.trials = 0
        # Outcomes of trials since the last commit, by candidate; the same edit on the same netlist
        # times the same, so a candidate that several endpoints share is tried once
        self.trial_cache = {}
        self.cache_hits = 0
        self.area_used = 0.0
        self.hold_reserve_area = 0.0
        self.delay_ps = {}
        self.seconds = {name: 0.0 for name in PASSES}
        self.current_pass = "load"
        self.pass_figures = {name: {key: 0 for key in PASS_FIGURES} for name in ("load",) + PASSES}
        self.retime_seconds = []
        self.repair_batches = {}
        # Every commit, undo and restored annotation counts, and engine.current holds every endpoint
        # of the block while the count is that of its last whole reading
        self.timing_version = 0
        self.whole_state_version = None
        self.edit_counts = {"swap": 0, "resize": 0, "insert": 0, "move": 0}
        self.pass_counts = {name: {"swap": 0, "resize": 0, "insert": 0, "move": 0, "commits": 0} for name in PASSES}
        self.reasons = {}
        self.tried = {}
        self.predicted = {}
        self.before_cache = {}
        self.time_out = False
        self.setup_time_out = False
        self.area_out = False
        self.rounds = 0
        self.last_outcomes = []
        self.last_evaluated = []
        self.last_chosen = None
        # Setup trials by candidate, kept across commits for projection
        self.projections = {}
        self.projected = 0
        self.bounded = 0
        self.estimated = 0
        self.settled = 0
        self.batch_pass = None
        self.search_seconds = 0.0
        self.search_trials = 0
        self.search_commits = 0
        # Stage delay of each cell on the path being searched, which orders its trials
        self.trial_order = {}
        self.leakage = {}

    # LOG
    def log(self, text):
        if self.log_file is not None:
            self.log_file.write(text + "\n")
            self.log_file.flush()

    def time_left(self):
        return self.deadline - self.clock()

    # RE-TIMES
    def note_retime(self, seconds, trial=False):
        """One timing of the block after an edit, or one full read of its endpoints, charged to
        the pass that runs."""
        figures = self.pass_figures[self.current_pass]
        figures["retimes"] += 1
        if trial:
            figures["trials"] += 1
        self.retime_seconds.append(max(0.0, seconds))

    def retime_cost(self):
        recent = sorted(self.retime_seconds[-RETIME_SAMPLES:])
        if not recent:
            return ASSUMED_RETIME_S
        return recent[len(recent) // 2]

    # STATE
    def refresh(self):
        begun = self.clock()
        setup = self.timer.endpoints("setup")
        hold = self.timer.endpoints("hold")
        drv = self.timer.drv()
        self.note_retime(self.clock() - begun)
        self.whole_state_version = self.timing_version
        self.current = {scene: SceneState(dict(setup.get(scene, {})), dict(hold.get(scene, {})),
                                          dict(drv.get(scene, {})))
                        for scene in self.scenes}
        summary = self.timer.summary()
        self.tns = {scene: {"setup": float(summary[scene].get("tns_ps", tns(self.current[scene].setup))),
                            "hold": float(summary[scene].get("hold_tns_ps", tns(self.current[scene].hold)))}
                    for scene in self.scenes}
        self.before_cache = {}
        return summary

    def start(self):
        try:
            self.timer.broadcast("q::master_restores", strict=False)
            self.master_restores = True
        except TrialError:
            self.master_restores = False
        self.port_loads()
        self.start_summary = self.refresh()
        self.leakage["start"] = self.read_leakage()
        self.start_state = {scene: SceneState(dict(state.setup), dict(state.hold), dict(state.drv))
                            for scene, state in self.current.items()}
        self.endpoint_names = {name for state in self.current.values() for name in (*state.setup, *state.hold)}
        self.start_tns = {scene: dict(value) for scene, value in self.tns.items()}
        self.acceptor = Acceptor(self.start_state, self.margins)
        self.area_start = self.netlist.std_area()
        self.area_budget = self.area_start * self.config.area_growth
        self.log(f"start area {self.area_start:.3f} um2 budget {self.area_budget:.3f} um2")
        for scene in self.scenes:
            self.log(f"start {scene} setup tns {self.tns[scene]['setup']:.2f} hold tns {self.tns[scene]['hold']:.2f} "
                     f"drv {len(self.current[scene].drv)}")

    def port_loads(self):
        """Port loads from the SDC, read back from the timer as each port net's pin capacitance
        beyond its cell pins. Modes may differ, so each corner takes the largest."""
        nets = self.parasitics.port_nets()
        if not nets:
            return
        measured = self.timer.pin_caps(sorted(nets))
        for corner in sorted(set(self.corner.values())):
            scenes = [scene for scene in self.scenes if self.corner[scene] == corner]
            for net, ports in sorted(nets.items()):
                values = [measured.get(scene, {}).get(net) for scene in scenes]
                values = [value for value in values if value is not None]
                if not values:
                    continue
                load = max(0.0, max(values) - self.parasitics.cell_pin_cap(net, corner))
                if load > NETCAP_TOLERANCE_FF:
                    self.parasitics.set_port_load(corner, ports[0], load)
                    if max(values) - min(values) > NETCAP_TOLERANCE_FF:
                        self.log(f"port load {ports[0]} {corner} differs by mode, {min(values):.3f} to {max(values):.3f} fF")

    # LOOP
    def run(self):
        self.start()
        while True:
            self.rounds += 1
            committed = 0
            for name in PASSES:
                if self.time_left() <= 0.0:
                    self.time_out = True
                    break
                begun = self.clock()
                self.current_pass = name
                count = getattr(self, f"pass_{name}")()
                self.seconds[name] += self.clock() - begun
                self.log(f"round {self.rounds} pass {name} commits {count}")
                committed += count
            if committed == 0 or self.time_out:
                break
        self.current_pass = "check"
        self.final = self.refresh()
        self.leakage["end"] = self.read_leakage()
        self.explain()
        return self.final

    def read_leakage(self):
        """Standard-cell leakage in W at the typical corner, from one worker; None without one."""
        scene = next((scene for scene in self.scenes if self.corner[scene] == "TT"), None)
        if scene is None:
            return None
        try:
            reply = self.timer.pool.call(scene, "q::leakage")
        except Exception as error:
            self.log(f"leakage not read: {error}")
            return None
        if reply.get("error") or "total" not in reply:
            return None
        return {"scene": scene, "total_w": float(reply["total"]), "macro_w": float(reply["macro"]),
                "cells_w": float(reply["total"]) - float(reply["macro"])}

    # VIOLATIONS
    def setup_scenes(self):
        return [scene for scene in self.scenes if self.corner[scene] == self.config.setup_corner]

    def hold_scenes(self):
        return [scene for scene in self.scenes if self.corner[scene] in self.config.hold_corners]

    def violations(self, kind, scenes):
        limit = self.margins.setup_guard_ps if kind == "setup" else self.margins.hold_ps
        worst = {}
        for scene in scenes:
            for endpoint, slack in getattr(self.current[scene], kind).items():
                if slack < limit and (endpoint not in worst or slack < worst[endpoint][0]):
                    worst[endpoint] = (slack, scene)
        return sorted(((slack, endpoint, scene) for endpoint, (slack, scene) in worst.items()))

    def any_violation(self, kind, scenes):
        """Whether violations() would list anything, without sorting every endpoint."""
        limit = self.margins.setup_guard_ps if kind == "setup" else self.margins.hold_ps
        return any(slack < limit for scene in scenes for slack in getattr(self.current[scene], kind).values())

    def setup_goal_met(self):
        """Predicted setup-corner TNS at most the stop fraction of the start's, in every mode."""
        for scene in self.setup_scenes():
            start = self.start_tns[scene]["setup"]
            if start < 0.0 and self.tns[scene]["setup"] < SETUP_STOP_FRACTION * start:
                return False
        return True

    def area_left(self, pass_name):
        left = self.area_budget - self.area_used
        if pass_name == "setup":
            left -= self.hold_reserve_area
        return max(0.0, left)

    # PASSES
    def pass_drv(self):
        committed = self.repair_batch_stage("drv")
        targets = {}
        for scene in self.scenes:
            for key, amount in self.current[scene].drv.items():
                if key not in targets or amount > targets[key][0]:
                    targets[key] = (amount, scene)
        for key, (amount, scene) in sorted(targets.items(), key=lambda item: (-item[1][0], item[0])):
            if self.time_left() <= 0.0:
                self.time_out = True
                break
            if self.current[scene].drv.get(key, 0.0) <= 0.0:
                continue
            if self.tried.get(("drv", key)) == round(self.current[scene].drv[key], 3):
                continue
            if self.fix_drv(key, scene):
                committed += 1
            else:
                self.tried[("drv", key)] = round(self.current[scene].drv.get(key, 0.0), 3)
        return committed

    def pass_setup(self):
        committed = 0
        if self.batch_pass is None:
            # Batches first, once; the per-path search takes what they leave
            self.batch_pass = SetupBatches(self)
            self.batch_pass.run()
            committed += sum(step["accepted"] for name, step in self.batch_pass.steps.items() if name != "survey")
        else:
            self.batch_pass.reserve()
        begun = self.clock()
        trials = self.trials
        found = self.path_search()
        committed += found
        self.search_commits += found
        self.search_seconds += self.clock() - begun
        self.search_trials += self.trials - trials
        return committed

    def path_search(self):
        committed = 0
        for slack, endpoint, scene in self.violations("setup", self.setup_scenes()):
            if self.setup_goal_met():
                break
            if not self.setup_time_left():
                self.time_out = self.time_left() <= 0.0
                self.setup_time_out = True
                break
            if self.area_left("setup") <= 0.0:
                self.area_out = True
            first = self.trials
            for _ in range(SETUP_COMMITS_PER_ENDPOINT):
                now = self.current[scene].setup.get(endpoint)
                if now is None or now >= self.margins.setup_guard_ps:
                    break
                if self.trials - first >= SEARCH_TRIALS_PER_ENDPOINT:
                    self.reasons.setdefault(("setup", endpoint), Left("no_gain", {"trial_cap": SEARCH_TRIALS_PER_ENDPOINT}))
                    break
                if self.tried.get(("setup", endpoint)) == round(now, 3):
                    break
                count = self.fix_setup(endpoint, scene)
                if not count:
                    self.tried[("setup", endpoint)] = round(self.current[scene].setup.get(endpoint, now), 3)
                    break
                committed += count
                if self.setup_goal_met() or not self.setup_time_left():
                    break
        return committed

    def setup_time_left(self):
        return self.time_left() > self.hold_time_reserve()

    def hold_time_reserve(self):
        return self.config.minutes * 60.0 * HOLD_TIME_SHARE if self.any_violation("hold", self.hold_scenes()) else 0.0

    def repair_batch_stage(self, kind):
        """Hold or DRV repairs in batches, before the search of one violation at a time takes
        what they leave."""
        stage = self.repair_batches.get(kind)
        if stage is None:
            stage = self.repair_batches[kind] = RepairBatches(self, kind)
        return stage.run()

    def slow_ratio(self):
        return self.batch_pass.slow_ratio if self.batch_pass is not None else None

    def pass_hold(self):
        committed = self.repair_batch_stage("hold")
        for slack, endpoint, scene in self.violations("hold", self.hold_scenes()):
            if self.time_left() <= 0.0:
                self.time_out = True
                break
            for _ in range(HOLD_COMMITS_PER_ENDPOINT):
                target = self.worst_hold(endpoint)
                if target is None:
                    break
                now, scene = target
                if self.tried.get(("hold", endpoint)) == round(now, 3):
                    break
                if not self.fix_hold(endpoint, scene):
                    self.tried[("hold", endpoint)] = round(now, 3)
                    break
                self.reasons.pop(("hold", endpoint), None)
                committed += 1
                if self.time_left() <= 0.0:
                    break
        return committed

    def worst_hold(self, endpoint):
        worst = None
        for scene in self.hold_scenes():
            slack = self.current[scene].hold.get(endpoint)
            if slack is not None and slack < self.margins.hold_ps and (worst is None or slack < worst[0]):
                worst = (slack, scene)
        return worst

    def pass_check(self):
        """Fresh figures from the workers, a legal placement, and every tool-owned net in step."""
        self.refresh()
        problems = self.placement.check()
        if problems:
            raise InternalError(f"placement check after round {self.rounds}: {problems[:3]}")
        self.check_netcap(sorted(self.parasitics.touched))
        return 0

    # HOLD RESERVATION
    def reserve_hold(self):
        """Area for the hold endpoints below the margin now, and for the debt that the setup
        batches are predicted to make."""
        violations = self.violations("hold", self.hold_scenes())
        predicted_cells, predicted_area = self.batch_pass.predicted_debt() if self.batch_pass else (0, 0.0)
        if not violations:
            self.hold_reserve_area = min(predicted_area, max(0.0, self.area_budget - self.area_used))
            if predicted_cells:
                self.log(f"hold reserve {predicted_cells} cells {self.hold_reserve_area:.3f} um2 predicted")
            return
        if not self.delay_ps:
            self.calibrate_delay(violations)
        area = predicted_area
        cells = predicted_cells
        for slack, endpoint, scene in violations:
            need = self.margins.hold_ps - slack
            best = None
            for master in self.delay_masters():
                count = math.ceil(need / max(self.delay_ps.get(master, ASSUMED_DELAY_PS), 0.1))
                option = (count * self.library.area(master), count)
                if best is None or option < best:
                    best = option
            if best:
                area += best[0]
                cells += best[1]
        self.hold_reserve_area = min(area, max(0.0, self.area_budget - self.area_used))
        self.log(f"hold reserve {cells} cells {self.hold_reserve_area:.3f} um2")

    def delay_masters(self):
        return [master for master in self.config.delay_masters if master in self.library.masters]

    def calibrate_delay(self, violations):
        """Delay of each hold cell at the hold corners, taken from trials on one endpoint."""
        for slack, endpoint, scene in violations[:5]:
            pin = self.netlist.split(endpoint)
            if pin is None or self.point_rule(*pin) is not None:
                continue
            candidates = [self.delay_candidate(master, endpoint, (endpoint,)) for master in self.delay_masters()]
            candidates = [item for item in candidates if item is not None]
            found = {}
            for outcome in self.evaluate("hold", (scene, endpoint), candidates, calibrate=True):
                if outcome.gain > 0.0:
                    found[outcome.plan.candidate.master] = outcome.gain
            if found:
                self.delay_ps = found
                self.log("delay calibration " + " ".join(f"{key}={value:.2f}" for key, value in sorted(found.items())))
                return
        self.delay_ps = {master: ASSUMED_DELAY_PS for master in self.delay_masters()}
        self.log(f"delay calibration found no endpoint, assuming {ASSUMED_DELAY_PS} ps a cell")

    # CANDIDATE MAKERS
    def allowed_master(self, master):
        return master in self.allowed and master in self.library.masters

    def size_candidates(self, inst, up=1, down=0, toward=0, reach=None):
        """Vt step and resizes of one cell; a Vt step keeps the size, so it counts as a swap.
        down is how many smaller sizes to try, and with reach the larger sizes go up to that
        many times the drive."""
        cell = self.netlist.insts[inst]
        found = []
        if toward:
            # Both flavors ahead, so that RVT reaches SLVT in one commit
            for step in (toward, 2 * toward):
                other = self.library.flavor_step(cell.master, step)
                if other and self.allowed_master(other):
                    found.append(Candidate(f"swap {inst} {other}", "swap", inst=inst, master=other))
        bigger = self.library.upsizes(cell.master, up) if reach is None else \
            larger_sizes(self.library, cell.master, up, reach)
        for other in bigger:
            if self.allowed_master(other):
                found.append(Candidate(f"resize {inst} {other}", "resize", inst=inst, master=other))
        for other in smaller_sizes(self.library, cell.master, int(down)):
            if self.allowed_master(other):
                found.append(Candidate(f"resize {inst} {other}", "resize", inst=inst, master=other))
        return found

    def buffer_candidate(self, master, net, loads, role="buffer"):
        if not self.allowed_master(master):
            return None
        pins = [self.netlist.split(load) for load in loads]
        if any(pin is None for pin in pins):
            return None
        loads = sorted(self.netlist.full(*pin) for pin in pins)
        places = [self.netlist.pin_place(*pin) for pin in pins]
        x = sum(place[0] for place in places) // len(places)
        y = sum(place[1] for place in places) // len(places)
        label = " ".join(loads)
        if len(loads) > 3:
            # The first load and a digest of the whole set keep the name short and distinct
            digest = hashlib.sha1(" ".join(loads).encode()).hexdigest()[:8]
            label = f"{loads[0]} +{len(loads) - 1} {digest}"
        return Candidate(f"{role} {master} {net} {label}", "insert", master=master, net=net, loads=tuple(loads),
                         x=x, y=y, role=role)

    def delay_candidate(self, master, point, loads):
        pin = self.netlist.split(point)
        if pin is None:
            return None
        net = self.netlist.net_of(*pin)
        candidate = self.buffer_candidate(master, net, sorted(loads), role="delay")
        if candidate is not None:
            candidate.point = point
            candidate.x, candidate.y = self.netlist.pin_place(*pin)
        return candidate

    def net_editable(self, net):
        return net in self.netlist.nets and not self.netlist.nets[net].flags & {"clock", "dont_touch", "special"}

    # DRV
    def fix_drv(self, key, scene):
        kind, _, pin_name = key.partition(" ")
        pin = self.netlist.split(pin_name)
        if pin is None:
            self.reasons[("drv", key)] = Left("no_gain", {"pin": pin_name, "note": "pin unknown to the master"})
            return False
        net = self.netlist.net_of(*pin)
        if net is None or net not in self.netlist.nets:
            self.reasons[("drv", key)] = Left("no_gain", {"pin": pin_name, "note": "pin on no net"})
            return False
        rule = self.net_rule(net)
        if rule:
            self.reasons[("drv", key)] = Left(rule, {"pin": pin_name, "net": net})
            return False
        candidates = []
        driver = self.netlist.driver(net)
        if driver and driver[0] is not None and self.netlist.touchable(driver[0]):
            candidates += self.size_candidates(driver[0], up=2)
        for share in self.drv_shares(net):
            for master in self.config.buffer_masters:
                candidate = self.buffer_candidate(master, net, share)
                if candidate is not None and all(item.name != candidate.name for item in candidates):
                    candidates.append(candidate)
        return self.choose("drv", (scene, key), candidates, "drv")

    def drv_shares(self, net, hold=None):
        """Load sets a DRV buffer may take: the farther half of the movable loads, the farther
        third, the half with the least hold slack where a load lies near the hold margin, and all
        of them. hold gives each load's worst hold slack where the caller has read it already."""
        driver = self.netlist.driver(net)
        loads = [self.netlist.name(*item) for item in self.netlist.loads(net)]
        loads = [load for load in loads if self.load_movable(load)]
        if not loads or not driver:
            return []
        origin = self.netlist.pin_place(*driver)
        far = sorted(loads, key=lambda load: (-manhattan(origin, self.netlist.pin_place(*self.netlist.split(load))), load))
        half = max(1, len(far) // 2)
        # A net that a buffer on half its loads cannot bring under the guarded limit gains a third
        # at a time, since the acceptance rule takes a smaller excess on the driver but no new one
        # on the buffer.
        shares = [far[:half], far[:max(1, len(far) // 3)]]
        # A buffer speeds the driver for the loads it keeps, and a kept load near the hold margin
        # would fail it. The loads with the least hold slack go behind the buffer instead, where
        # they are slowed.
        hold = self.load_hold(loads) if hold is None else hold
        least = sorted(loads, key=lambda load: (hold.get(load, float("inf")), far.index(load)))
        if hold.get(least[0], float("inf")) < self.margins.hold_ps + DRV_HOLD_BAND_PS:
            shares.append(least[:half])
        shares.append(far)
        unique = []
        for share in map(sorted, shares):
            if share not in unique:
                unique.append(share)
        return unique

    def load_hold(self, loads):
        """Worst hold slack of each load pin over the hold scenes."""
        worst = {}
        if not loads or not self.hold_scenes():
            return worst
        records = self.timer.pins(sorted(loads))
        for scene in self.hold_scenes():
            for pin, record in records.get(scene, {}).items():
                value = record.get("hold")
                if value is not None and float(value) < worst.get(pin, float("inf")):
                    worst[pin] = float(value)
        return worst

    def net_rule(self, net):
        flags = self.netlist.nets[net].flags
        if "clock" in flags:
            return "clock_net"
        if "dont_touch" in flags or "special" in flags:
            return "dont_touch"
        return None

    def load_movable(self, load):
        inst, pin = self.netlist.split(load)
        if inst is None:
            return False
        cell = self.netlist.insts[inst]
        return not cell.flags & {"macro", "dont_touch"} and not self.netlist.is_clock_gating(inst)

    # SETUP
    def fix_setup(self, endpoint, scene):
        """Commits for one failing endpoint, as a count: the best accepted candidate, then the
        runners-up of the same trials, each timed again with the earlier commits in place."""
        paths = self.timer.paths(scene, endpoint, "setup", 1)
        if not paths:
            self.reasons[("setup", endpoint)] = Left("no_gain", {"note": "no path reported"})
            return 0
        stages = self.stages(paths[0])
        cells = [stage for stage in stages if stage["inst"] is not None and self.netlist.touchable(stage["inst"])]
        cells.sort(key=lambda stage: (-stage["delay"], stage["inst"]))
        self.trial_order = {stage["inst"]: stage["delay"] for stage in stages if stage["inst"] is not None}
        candidates = []
        # Every cell of the path, since the slowest stages are often at their best size already
        # while a small inverter or gate further on gains. A smaller cell can gain too, where its
        # input load slows the stage before more than its drive helps its own.
        for stage in cells:
            candidates += self.size_candidates(stage["inst"], up=SETUP_UPSIZES, down=SETUP_DOWNSIZES, toward=+1,
                                               reach=SETUP_UPSIZE_REACH)
        candidates += self.register_candidates(paths[0])
        candidates += self.load_candidates(stages)
        candidates += self.isolation_candidates(stages, scene)
        candidates = list({candidate.name: candidate for candidate in candidates}.values())
        self.settle_annotations(candidates)
        target = (scene, endpoint)
        bound = self.path_bound(self.timer.paths(scene, endpoint, "setup", SETUP_BOUND_PATHS))
        timed = [candidate for candidate in candidates if not self.projected_rejection(candidate, target)]
        if candidates and not timed:
            self.reasons[("setup", endpoint)] = Left("no_gain", {"candidates": len(candidates),
                                                                 "projected": len(candidates)})
            return 0

        # Vt steps first: they need no room and no new wire. Resizes and buffers are timed only
        # when no step is accepted.
        swaps = [candidate for candidate in timed if candidate.action == "swap"]
        others = [candidate for candidate in timed if candidate.action != "swap"]
        if swaps and self.setup_choose(target, swaps, bound):
            return 1 + self.follow_ups(target)
        if not others:
            return 0
        if self.setup_choose(target, others, bound):
            return 1 + self.follow_ups(target)
        return 0

    def path_bound(self, paths):
        """The most that an edit can gain on the endpoint, from the paths to it that the edit
        cannot speed up: the endpoint's slack after the edit is at most theirs, and no gain is
        possible where the worst path is one of them. A function of the plan, giving None where
        no path read qualifies or where the edit touches a clock net, which shifts every path's
        capture. Slews are kept per pin, not per path, so an edit on a path that reconverges with
        such a path can still move the latter a little."""
        if not paths:
            return None
        worst = float(paths[0]["slack"])
        routes = []
        port_nets = {}
        for path in paths:
            nets = set()
            pins = set()
            for point in path.get("points", []):
                pin = self.netlist.split(point["pin"])
                if pin is None:
                    nets = None
                    break
                if pin[0] is None and pin not in port_nets:
                    port_nets[pin] = self.netlist.net_of(*pin)
                net = port_nets[pin] if pin[0] is None else self.netlist.net_of(*pin)
                pins.add(pin)
                if net is not None:
                    nets.add(net)
            if nets is not None:
                routes.append((float(path["slack"]) - worst, nets, {inst for inst, _ in pins if inst is not None}))
        routes.sort(key=lambda item: item[0])

        def bound(plan):
            touched = set(plan.nets) | ({plan.new_net} if plan.new_net else set())
            if any("clock" in self.netlist.nets[net].flags for net in touched if net in self.netlist.nets):
                return None
            cells, strict = self.bound_reach(plan, touched)
            for gap, nets, insts in routes:
                if not nets & strict and not insts & cells:
                    return gap
            return None
        return bound

    def bound_reach(self, plan, touched):
        """What a plan can speed up: the cells whose paths it reaches, and the nets on which any
        path can gain. A Vt step in place with the same pin shapes changes no wire, and where no
        input's capacitance falls, a path that shares an input net but not the cell only slows."""
        candidate = plan.candidate
        cell = self.netlist.insts.get(candidate.inst) if candidate.inst else None
        if candidate.action != "swap" or cell is None or plan.affected != [candidate.inst] or \
                not self.library.same_shapes(cell.master, candidate.master):
            return set(), touched
        corner = self.config.setup_corner
        strict = set()
        for pin in self.library.inputs(cell.master):
            net = cell.pins.get(pin)
            if net is None:
                continue
            old = self.parasitics.pin_cap(corner, cell.master, pin)
            new = self.parasitics.pin_cap(corner, candidate.master, pin)
            if new < old - BOUND_EPSILON_FF:
                strict.add(net)
        return {candidate.inst}, strict

    def setup_choose(self, target, candidates, bound=None):
        regions = {candidate.name: self.region(candidate) for candidate in candidates}
        self.last_evaluated = []
        self.last_chosen = None
        chosen = self.choose("setup", target, candidates, "setup", bound=bound)
        for outcome in self.last_evaluated:
            name = outcome.plan.candidate.name
            if outcome.after and name in regions:
                self.projections[name] = (regions[name], outcome.before, outcome.after, max(0.0, outcome.plan.area))
        return chosen

    def follow_ups(self, target):
        """Accepted runners-up of the last choice, best first. Each is planned and timed again on
        the netlist with the commits before it, and goes through the acceptance rule again."""
        best = self.last_chosen
        if best is None:
            return 0
        scene, endpoint = target
        used = set(best.plan.affected)
        accepted = [outcome for outcome in self.last_evaluated
                    if outcome.accepted and outcome is not best and outcome.rank_gain > 0.0
                    and outcome.plan.candidate.action in ("swap", "resize")]
        ranked = rank([(outcome.plan.candidate.name, outcome.rank_gain, outcome.cost) for outcome in accepted])
        by_name = {outcome.plan.candidate.name: outcome.plan.candidate for outcome in accepted}
        count = 0
        for name, _, _ in ranked:
            if count >= SETUP_FOLLOW_UPS:
                break
            now = self.current[scene].setup.get(endpoint)
            if now is None or now >= self.margins.setup_guard_ps or self.setup_goal_met() \
                    or not self.setup_time_left():
                break
            candidate = by_name[name]
            if candidate.inst in used:
                continue
            if self.setup_choose(target, [candidate]):
                count += 1
                used.update(self.last_chosen.plan.affected)
        return count

    def settle_annotations(self, candidates):
        """Give the nets that the candidates will annotate their extracted reduction first. A
        trial times an edited net from the master's pi model and Elmore delays, which run slower
        than the timer's own reduction of the extracted network (on the reduced block at 1000 ps,
        the 1,523 nets of the failing paths' cells cost 99 ps of TNS with no edit at all). Without
        this the first trial on a net carries that difference as a loss, and the undo leaves the
        reduction in place anyway."""
        if not self.master_restores:
            return
        nets = set()
        for candidate in candidates:
            if candidate.action == "resize" and candidate.inst in self.netlist.insts:
                nets.update(self.netlist.nets_of(candidate.inst))
            elif candidate.action == "insert" and candidate.net:
                nets.add(candidate.net)
        owned = self.parasitics.touched
        nets = sorted(net for net in nets if net in self.netlist.nets and net not in owned and net not in self.restored
                      and not self.netlist.nets[net].flags & {"clock", "special"} and self.netlist.driver(net))
        if nets:
            self.restore_extracted(nets)
            self.settled += len(nets)

    # PROJECTED TRIALS
    def region(self, candidate):
        """What a trial's figures depend on near the edit: the connections of the edited nets and
        the master and place of every cell on them."""
        if candidate.action in ("swap", "resize"):
            nets = self.netlist.nets_of(candidate.inst) if candidate.inst in self.netlist.insts else []
        else:
            nets = [candidate.net] if candidate.net in self.netlist.nets else []
        found = []
        for net in nets:
            if net not in self.netlist.nets:
                continue
            pins = tuple(sorted(self.netlist.nets[net].pins, key=lambda item: (item[0] or "", item[1])))
            found.append((net, pins))
            for inst, _ in pins:
                if inst is not None:
                    cell = self.netlist.insts[inst]
                    found.append((inst, cell.master, cell.x, cell.y, cell.orient))
        return tuple(found)

    def projected_rejection(self, candidate, target):
        """Whether an earlier trial of the same edit, its change of each endpoint's slack added to
        the slacks of now, is rejected. Only while nothing near the edit has changed: the effect of
        a resize on its cone is local, so commits elsewhere shift its endpoints but not the change."""
        entry = self.projections.get(candidate.name)
        if entry is None:
            return False
        region, before, after, area = entry
        if region != self.region(candidate):
            del self.projections[candidate.name]
            return False
        now_before, now_after = {}, {}
        for scene in self.scenes:
            old = before.get(scene, SceneState())
            new = after.get(scene, SceneState())
            state = self.current[scene]
            views = {}
            for kind in ("setup", "hold"):
                moved, present = {}, {}
                for name, value in getattr(new, kind).items():
                    if name not in getattr(old, kind) or name not in getattr(state, kind):
                        continue
                    present[name] = getattr(state, kind)[name]
                    moved[name] = present[name] + value - getattr(old, kind)[name]
                views[kind] = (present, moved)
            drv_before = {key: state.drv.get(key, 0.0) for key in new.drv}
            now_before[scene] = SceneState(views["setup"][0], views["hold"][0], drv_before)
            now_after[scene] = SceneState(views["setup"][1], views["hold"][1], dict(new.drv))
        accepted, why = self.acceptor.judge("setup", target, now_before, now_after, area, self.area_left("setup"))
        if accepted and self.guarded_tns_gain(now_before, now_after) > 0.0:
            return False
        self.projected += 1
        self.log(f"projected {target[0]} {target[1]} | {candidate.name} | reject {why}")
        return True

    def load_candidates(self, stages):
        """Smaller and slower masters for the other loads of the path's nets, where their own paths
        have room: a smaller input pin unloads the critical driver."""
        on_path = {stage["inst"] for stage in stages if stage["inst"] is not None}
        loads = {}
        driven = {}
        for stage in stages:
            net = stage["net"]
            if not stage["load"] or not net or not self.net_editable(net):
                continue
            driven[net] = stage
            for inst, pin in self.netlist.loads(net):
                if inst is None or inst in on_path or not self.netlist.touchable(inst):
                    continue
                loads[self.netlist.name(inst, pin)] = inst
        if not loads:
            return []
        slacks = self.worst_pin_slacks(sorted(loads), "setup")
        floor = self.margins.setup_guard_ps + SETUP_LOAD_SLACK_PS
        roomy = sorted(((slacks[pin], inst) for pin, inst in loads.items()
                        if slacks.get(pin) is not None and slacks[pin] >= floor), key=lambda item: (-item[0], item[1]))
        chosen = list(dict.fromkeys(inst for _, inst in roomy))[:SETUP_LOAD_CELLS_PER_PATH]
        found = []
        for inst in chosen:
            for candidate in self.size_candidates(inst, up=0, down=SETUP_LOAD_DOWNSIZES, toward=-1):
                most = self.unload_estimate(candidate, driven)
                if most is not None and most < self.margins.min_gain_ps:
                    self.estimated += 1
                    self.log(f"estimated | {candidate.name} | gain at most {most:.3f}")
                    continue
                found.append(candidate)
        return found

    def unload_estimate(self, candidate, driven):
        """A generous estimate of what a smaller or slower load gains its path: the fall of its
        input capacitance on each path net, times that stage's delay per unit of the net's
        capacitance, twice over for the slew it passes on. None where it cannot be made."""
        cell = self.netlist.insts.get(candidate.inst)
        if cell is None:
            return None
        corner = self.config.setup_corner
        total = 0.0
        for pin in self.library.inputs(cell.master):
            net = cell.pins.get(pin)
            stage = driven.get(net)
            if stage is None:
                continue
            capacitance = self.parasitics.net_cap(net, corner)
            if capacitance <= 0.0:
                return None
            fall = self.parasitics.pin_cap(corner, cell.master, pin) - \
                self.parasitics.pin_cap(corner, candidate.master, pin)
            total += max(0.0, fall) * (stage["delay"] + stage["wire"]) / capacitance
        return UNLOAD_ESTIMATE_FACTOR * total

    def register_candidates(self, path):
        """Vt steps toward SLVT of the launching and capturing registers, which shorten the
        clock-to-output delay and the setup time."""
        found = []
        for pin_name in (path.get("startpoint"), path.get("endpoint")):
            pin = self.netlist.split(pin_name) if pin_name else None
            if pin is None or pin[0] is None:
                continue
            inst = pin[0]
            cell = self.netlist.insts[inst]
            if "sink" not in cell.flags or not self.netlist.vt_swappable(inst):
                continue
            for step in (+1, +2):
                other = self.library.flavor_step(cell.master, step)
                if other and self.allowed_master(other) and self.library.same_shapes(cell.master, other) \
                        and self.library.width(other) == self.library.width(cell.master):
                    found.append(Candidate(f"swap {inst} {other}", "swap", inst=inst, master=other))
        return found

    def stages(self, path):
        """Cells of a reported path with the delay of their stage, clock network left out."""
        points = path.get("points", [])
        data = []
        # The launching register's stage starts at its clock pin
        launch = None
        for point in points:
            pin = self.netlist.split(point["pin"])
            if pin is None:
                continue
            inst, name = pin
            net = self.netlist.net_of(inst, name)
            if inst is not None and "clock" in self.netlist.insts[inst].flags and \
                    self.netlist.direction(inst, name) != "OUTPUT" and not self.netlist.is_clock_gating(inst):
                data = []
                launch = float(point.get("arrival", 0.0))
                continue
            if net in self.netlist.nets and "clock" in self.netlist.nets[net].flags:
                data = []
                launch = float(point.get("arrival", 0.0))
                continue
            data.append((inst, name, net, float(point.get("arrival", 0.0))))
        stages = []
        previous = launch
        for inst, name, net, arrival in data:
            if self.netlist.direction(inst, name) == "OUTPUT":
                delay = arrival - previous if previous is not None else 0.0
                stages.append({"inst": inst, "pin": name, "net": net, "delay": delay, "load": None,
                               "arrival": arrival, "wire": 0.0})
            elif stages:
                stages[-1]["load"] = self.netlist.name(inst, name)
                stages[-1]["wire"] = max(0.0, arrival - stages[-1]["arrival"])
            previous = arrival
        return stages

    def isolation_candidates(self, stages, scene):
        candidates = []
        nets = [stage for stage in stages if stage["net"] and stage["load"] and self.net_editable(stage["net"])]
        nets.sort(key=lambda stage: (-len(self.netlist.nets[stage["net"]].pins), stage["net"]))
        for stage in nets[:SETUP_ISOLATION_NETS]:
            loads = [self.netlist.name(*item) for item in self.netlist.loads(stage["net"])]
            others = [load for load in loads if load != stage["load"] and self.load_movable(load)]
            if len(others) < 2:
                continue
            slacks = self.worst_pin_slacks(others, "setup")
            quiet = [load for load in others
                     if slacks.get(load) is not None and slacks[load] >= self.margins.setup_guard_ps + 2 * ASSUMED_DELAY_PS]
            if not quiet:
                continue
            for master in self.config.buffer_masters[:SETUP_ISOLATION_MASTERS]:
                candidate = self.buffer_candidate(master, stage["net"], sorted(quiet))
                if candidate is not None:
                    candidates.append(candidate)
        return candidates

    def worst_pin_slacks(self, pins, kind, scenes=None):
        if not pins:
            return {}
        records = self.timer.pins(sorted(pins))
        worst = {}
        for scene in sorted(records):
            if scenes is not None and scene not in scenes:
                continue
            for pin, record in records[scene].items():
                value = record.get(kind)
                if value is None:
                    continue
                value = float(value)
                if pin not in worst or value < worst[pin]:
                    worst[pin] = value
        return worst

    # HOLD
    def fix_hold(self, endpoint, scene):
        need = self.margins.hold_ps - self.current[scene].hold[endpoint]
        points, complete, worst = self.hold_points(endpoint, scene)
        setup = self.point_setup(points)
        rulings = {}
        candidates = []
        for point in points:
            ruling = self.rule_point(point, need, scene, setup)
            if ruling is not None:
                rulings[point] = ruling
        open_points = [point for point in points if point not in rulings]
        branch_points = [point for point in open_points if point != endpoint][:HOLD_BRANCH_POINTS]
        room = {}
        if endpoint in open_points:
            for master in self.delay_masters():
                candidate = self.delay_candidate(master, endpoint, (endpoint,))
                if candidate is not None:
                    candidates.append(candidate)
        for point in branch_points:
            loads = self.branch_loads(point, need, scene)
            for master in self.delay_masters():
                candidate = self.delay_candidate(master, point, loads)
                if candidate is not None and all(item.name != candidate.name for item in candidates):
                    candidates.append(candidate)
        for inst in self.short_path_cells(worst, need):
            candidates += self.size_candidates(inst, up=0, down=True, toward=-1)
        self.last_outcomes = []
        ok = self.choose("hold", (scene, endpoint), candidates, "hold", room=room)
        if ok:
            return True
        for point, reason in sorted(room.items()):
            if reason is not None and point not in rulings:
                rulings[point] = reason
        tried = [outcome for outcome in self.last_outcomes if outcome.reason != "no_room"]
        open_code = "area_budget" if tried and all(outcome.reason.startswith("area") for outcome in tried) else "no_gain"
        self.record_hold_reason(endpoint, scene, need, points, complete, rulings, open_code)
        return False

    def hold_points(self, endpoint, scene):
        """Insertion points of every short path to the endpoint, nearest the endpoint first."""
        return self.hold_points_of(endpoint, self.timer.paths(scene, endpoint, "hold", PROOF_PATHS))

    def hold_points_of(self, endpoint, paths):
        short = [path for path in paths if float(path.get("slack", 0.0)) < self.margins.hold_ps]
        complete = len(paths) < PROOF_PATHS
        points = []
        for path in short or paths[:1]:
            for stage in reversed(self.stages(path)):
                if stage["load"] and stage["load"] not in points:
                    points.append(stage["load"])
        if endpoint not in points:
            points.insert(0, endpoint)
        return points, complete, (short or paths[:1] or [None])[0]

    def point_setup(self, points):
        if not points:
            return {}
        records = self.timer.pins(sorted(points))
        table = {}
        for scene in sorted(records):
            for pin, record in records[scene].items():
                if record.get("setup") is not None:
                    table.setdefault(pin, {})[scene] = float(record["setup"])
        return table

    def point_rule(self, inst, pin):
        """Structural reason that no delay cell may drive this pin."""
        name = self.netlist.name(inst, pin)
        if inst is None:
            return Left("port_path", {"point": name})
        cell = self.netlist.insts[inst]
        if "macro" in cell.flags:
            return Left("macro_pin", {"point": name, "cell": inst})
        if self.netlist.is_clock_gating(inst):
            return Left("clock_gating", {"point": name, "cell": inst})
        if "dont_touch" in cell.flags:
            return Left("dont_touch", {"point": name, "cell": inst})
        net = self.netlist.net_of(inst, pin)
        if net is None or net not in self.netlist.nets:
            return Left("dont_touch", {"point": name, "note": "pin on no net"})
        rule = self.net_rule(net)
        if rule:
            return Left(rule, {"point": name, "net": net})
        return None

    def rule_point(self, point, need, hold_scene, setup):
        pin = self.netlist.split(point)
        if pin is None:
            return Left("dont_touch", {"point": point, "note": "pin unknown to the master"})
        structural = self.point_rule(*pin)
        if structural is not None:
            return structural
        # Delay at the setup corner is never below the delay at the hold corner, so the
        # hold need is a lower bound of the setup slack a point must have there.
        for scene in sorted(setup.get(point, {})):
            if scene != hold_scene and self.corner[scene] != self.config.setup_corner:
                continue
            slack = setup[point][scene]
            if slack - self.margins.setup_guard_ps < need:
                return Left("setup_headroom", {"point": point, "hold_scene": hold_scene, "hold_need_ps": round(need, 3),
                                               "setup_scene": scene, "setup_slack_ps": round(slack, 3),
                                               "setup_guard_ps": self.margins.setup_guard_ps})
        return None

    def branch_loads(self, point, need, scene):
        """The point and every other load of its net with setup room for the delay."""
        inst, pin = self.netlist.split(point)
        net = self.netlist.net_of(inst, pin)
        loads = [self.netlist.name(*item) for item in self.netlist.loads(net)]
        others = [load for load in loads if load != point and self.load_movable(load)
                  and self.point_rule(*self.netlist.split(load)) is None]
        slacks = self.worst_pin_slacks(others, "setup")
        chosen = [point] + [load for load in others
                            if slacks.get(load) is not None and slacks[load] - self.margins.setup_guard_ps >= need]
        return sorted(chosen)

    def short_path_cells(self, path, need):
        """Cells of the worst hold path whose outputs carry only paths with setup room."""
        if path is None:
            return []
        stages = [stage for stage in self.stages(path)
                  if stage["inst"] is not None and self.netlist.touchable(stage["inst"])]
        outputs = [self.netlist.name(stage["inst"], stage["pin"]) for stage in stages]
        slacks = self.worst_pin_slacks(outputs, "setup")
        found = []
        for stage, output in zip(stages, outputs):
            if slacks.get(output) is not None and slacks[output] - self.margins.setup_guard_ps >= need:
                found.append(stage["inst"])
        return sorted(set(found))

    def record_hold_reason(self, endpoint, scene, need, points, complete, rulings, open_code="no_gain"):
        figures = {"hold_scene": scene, "slack_ps": round(self.current[scene].hold.get(endpoint, 0.0), 3),
                   "need_ps": round(need, 3), "paths_complete": complete,
                   "points": [dict(rulings[point].figures, code=rulings[point].code) if point in rulings
                              else {"point": point, "code": open_code} for point in points]}
        shown = complete and all(point in rulings and rulings[point].code in PROOF_CODES for point in points)
        if shown:
            codes = sorted({rulings[point].code for point in points})
            code = codes[0] if len(codes) == 1 else "setup_headroom" if "setup_headroom" in codes else codes[0]
            self.reasons[("hold", endpoint)] = Left(code, figures, unfixable=True)
        else:
            self.reasons[("hold", endpoint)] = Left(open_code, figures, unfixable=False)

    # TRIALS
    def choose(self, kind, target, candidates, pass_name, room=None, bound=None):
        if not candidates:
            self.reasons.setdefault((kind, target[1]), Left("no_gain", {"candidates": 0}))
            return False
        outcomes = self.evaluate(kind, target, candidates, pass_name=pass_name, room=room, bound=bound)
        self.last_evaluated = outcomes
        accepted = [outcome for outcome in outcomes if outcome.accepted]
        if not accepted:
            codes = sorted({outcome.reason.split()[0] for outcome in outcomes})
            if outcomes and all(outcome.reason.startswith("no_room") for outcome in outcomes):
                self.reasons[(kind, target[1])] = Left("no_room", {"candidates": len(outcomes)})
            elif any(outcome.reason.startswith("area") for outcome in outcomes) and kind == "setup":
                self.reasons[(kind, target[1])] = Left("area_budget", self.area_figures())
            else:
                self.reasons[(kind, target[1])] = Left("no_gain", {
                    "candidates": len(outcomes),
                    "best_gain": round(max((outcome.gain for outcome in outcomes), default=0.0), 3),
                    "rejections": codes})
            self.close_open(None)
            return False
        ordered = rank([(outcome.plan.candidate.name, outcome.rank_gain, outcome.cost) for outcome in accepted])
        best_name = ordered[0][0]
        best = next(outcome for outcome in accepted if outcome.plan.candidate.name == best_name)
        self.last_chosen = best
        self.close_open(best)
        self.commit(best, pass_name)
        self.reasons.pop((kind, target[1]), None)
        return True

    def evaluate(self, kind, target, candidates, pass_name="hold", calibrate=False, room=None, bound=None):
        self.open_outcome = None
        ident = self.commits + 1
        plans = []
        outcomes = []
        for candidate in sorted(candidates, key=lambda item: item.name):
            plan = self.plan(candidate, ident)
            if plan is None:
                outcomes.append(Outcome(Plan(candidate, ident, [], [], [], 0.0, 0.0), False, "no_room"))
                self.log(f"trial {candidate.name}: no_room")
                if room is not None and candidate.point:
                    room.setdefault(candidate.point, Left("no_room", self.room_figures(candidate)))
                continue
            if room is not None and candidate.point:
                room[candidate.point] = None
            most = bound(plan) if bound is not None else None
            if most is not None and most < self.margins.min_gain_ps - BOUND_EPSILON_PS:
                # The acceptance rule would refuse it, so it is not timed
                outcomes.append(Outcome(plan, False, f"bounded target gain at most {most:.2f}"))
                self.bounded += 1
                self.log(f"bounded {target[0]} {target[1]} | {candidate.name} | gain at most {most:.2f}")
                continue
            plans.append(plan)
        if pass_name == "setup" and not calibrate and len(plans) > SEARCH_TRIALS_PER_CHOICE:
            # The slowest stages first, and no more trials than the cap for one choice
            plans.sort(key=lambda plan: (-self.trial_order.get(plan.candidate.inst, 0.0), plan.candidate.name))
            for plan in plans[SEARCH_TRIALS_PER_CHOICE:]:
                outcomes.append(Outcome(plan, False, "trial_cap"))
            plans = plans[:SEARCH_TRIALS_PER_CHOICE]
        self.last_outcomes = outcomes
        if not plans:
            return outcomes
        before_pins = self.timing_pins(sorted({net for plan in plans for net in plan.nets}))
        before = self.measure(before_pins, cached=True)
        area_left = self.area_left(pass_name) if not calibrate else float("inf")
        for plan in plans:
            if not self.may_try(pass_name, calibrate):
                break
            if self.open_outcome is not None:
                self.undo()
            outcome = self.trial(plan, kind, target, before, area_left)
            outcomes.append(outcome)
        if calibrate and self.open_outcome is not None:
            self.undo()
        return outcomes

    def may_try(self, pass_name, calibrate):
        if calibrate:
            return True
        if pass_name == "setup":
            return self.setup_time_left()
        return self.time_left() > 0.0

    def plan(self, candidate, ident):
        place = self.placement
        netlist = self.netlist
        edits = []
        affected = []
        displacement = 0.0
        dbu = float(netlist.dbu)
        if candidate.action in ("swap", "resize"):
            cell = netlist.insts[candidate.inst]
            old_width = self.library.width(cell.master)
            new_width = self.library.width(candidate.master)
            legalization = None
            if new_width != old_width:
                legalization = place.place_resize(candidate.inst, new_width)
                if legalization is None:
                    return None
                for item in legalization.moves:
                    edits.append(changes.move(item.inst, item.x, item.y, item.orient))
                    affected.append(item.inst)
                if (legalization.x, legalization.y) != (cell.x, cell.y) and \
                        all(item.inst != candidate.inst for item in legalization.moves):
                    edits.append(changes.move(candidate.inst, legalization.x, legalization.y, legalization.orient))
                displacement = legalization.displacement / dbu
            edits.append(changes.swap(candidate.inst, candidate.master))
            affected.append(candidate.inst)
            area = self.library.area(candidate.master) - self.library.area(cell.master)
            nets = sorted({net for inst in affected for net in netlist.nets_of(inst)})
            return Plan(candidate, ident, edits, sorted(set(affected)), nets, area, displacement, legalization)
        name = self.fresh_name(f"teco_{candidate.role}_{ident}", netlist.insts)
        new_net = self.fresh_name(f"teco_net_{ident}", netlist.nets)
        width = self.library.width(candidate.master)
        legalization = place.place_insert(name, width, candidate.x, candidate.y)
        if legalization is None:
            return None
        for item in legalization.moves:
            edits.append(changes.move(item.inst, item.x, item.y, item.orient))
            affected.append(item.inst)
        nets = sorted({candidate.net} | {net for inst in affected for net in netlist.nets_of(inst)})
        edits.append(changes.insert(name, candidate.master, candidate.net, new_net, candidate.loads,
                                    legalization.x, legalization.y, legalization.orient))
        affected += [netlist.split(load)[0] for load in candidate.loads]
        driver = netlist.driver(candidate.net)
        if driver and driver[0] is not None:
            affected.append(driver[0])
        plan = Plan(candidate, ident, edits, sorted(set(affected)), nets, self.library.area(candidate.master),
                    legalization.displacement / dbu, legalization, name, new_net)
        return plan

    def timing_pins(self, nets):
        """Pins whose timing an edit on these nets can change; clock nets are never edited."""
        found = set()
        for net in nets:
            if net in self.netlist.nets and "clock" not in self.netlist.nets[net].flags:
                found.update(self.netlist.name(inst, pin) for inst, pin in self.netlist.nets[net].pins)
        return sorted(found)

    def room_figures(self, candidate):
        return {"point": candidate.point, "master": candidate.master,
                "x_um": round(candidate.x / self.netlist.dbu, 3), "y_um": round(candidate.y / self.netlist.dbu, 3),
                "width_um": round(self.library.width(candidate.master) / self.netlist.dbu, 3),
                "window_rows": self.config.window_rows, "window_um": self.config.window_um,
                "cap_sites": self.config.cap_sites}

    @staticmethod
    def fresh_name(name, taken):
        if name not in taken:
            return name
        index = 1
        while f"{name}_{index}" in taken:
            index += 1
        return f"{name}_{index}"

    def trial(self, plan, kind, target, before_all, area_left):
        key = (self.commits, tuple(changes.command(edit) for edit in plan.edits))
        cached = self.trial_cache.get(key)
        if cached is not None:
            self.cache_hits += 1
            after, touched = cached
        else:
            self.trials += 1
            begun = self.clock()
            try:
                touched = self.open(plan, strict=False)
                after = self.measure(self.timing_pins(plan.nets + ([plan.new_net] if plan.new_net else [])), strict=False)
            except TrialError as error:
                self.note_retime(self.clock() - begun, trial=True)
                self.undo()
                self.log(f"trial {plan.ident} {kind} {target[0]} {target[1]} | {plan.candidate.name} | reject worker {error}")
                return Outcome(plan, False, f"worker {error}")
            self.note_retime(self.clock() - begun, trial=True)
            self.trial_cache = {item: value for item, value in self.trial_cache.items() if item[0] == self.commits}
            self.trial_cache[key] = (after, touched)
        before = restrict(before_all, after)
        accepted, why = self.acceptor.judge(kind, target, before, after, max(0.0, plan.area), area_left)
        gain = target_change(kind, target, before, after)
        need = target_need(kind, target, before, self.margins)
        rank_gain = min(gain, need) if need > 0 else gain
        if kind == "setup":
            rank_gain = self.guarded_tns_gain(before, after)
        outcome = Outcome(plan, accepted, why, gain, rank_gain,
                          cost(plan.area, plan.displacement_um), before, after, touched)
        if cached is None:
            self.open_outcome = outcome
        self.log(f"trial {plan.ident} {kind} {target[0]} {target[1]} | {plan.candidate.name} | "
                 f"gain {gain:.2f} rank {rank_gain:.2f} cost {outcome.cost:.3f} | "
                 f"{'accept' if accepted else 'reject'} {why}{' (cached)' if cached is not None else ''}")
        return outcome

    def guarded_tns_gain(self, before, after):
        """Guarded setup TNS gained over the measured endpoints, averaged over the setup scenes,
        so that an edit on a cell that many failing paths share ranks by all of them."""
        scenes = self.setup_scenes()
        if not scenes:
            return 0.0
        total = 0.0
        for scene in scenes:
            old = before.get(scene, SceneState())
            new = after.get(scene, SceneState())
            total -= tns_growth(old.setup, new.setup, self.margins.setup_guard_ps)
        return total / len(scenes)

    def open(self, plan, strict=True):
        """Apply a plan in the master's models and in every worker, in one transaction."""
        self.placement.begin()
        self.netlist.begin()
        self.parasitics.begin()
        self.timer.broadcast(f"eco::begin {plan.ident}")
        self.open_outcome = Outcome(plan, False, "open")
        self.trial_nets = set()
        self.annotated = False
        for edit in plan.edits:
            self.apply(edit, plan)
            self.timer.broadcast(changes.command(edit), strict)
        return self.annotate(plan, strict)

    def apply(self, edit, plan):
        kind = edit[0]
        if kind == "swap":
            _, inst, master = edit
            old = self.netlist.insts[inst].master
            self.netlist.swap(inst, master)
            if self.library.width(master) != self.library.width(old) and plan.legalization is not None \
                    and inst == plan.candidate.inst:
                self.placement.apply(inst, plan.legalization, self.library.width(master))
            self.trial_nets.update(self.parasitics.swap(inst, master))
        elif kind == "move":
            _, inst, x, y, orient = edit
            self.netlist.move(inst, x, y, orient)
            self.trial_nets.update(self.parasitics.move(inst, x, y, orient))
        elif kind == "insert":
            _, name, master, net, new_net, loads, x, y, orient = edit
            self.placement.apply(name, plan.legalization, self.library.width(master))
            self.netlist.insert(name, master, net, new_net, loads, x, y, orient)
            self.trial_nets.update(self.parasitics.insert_buffer(name, master, net, new_net, list(loads), x, y, orient))

    def annotate(self, plan, strict=True):
        """Send every net the trial touched, and every tool-owned net on an edited cell, since the
        timer drops an annotation when a cell on its net is replaced."""
        owned = set(self.parasitics.touched) | self.restored
        nets = set(self.trial_nets)
        for inst in plan.affected + ([plan.new_inst] if plan.new_inst else []):
            nets.update(net for net in self.parasitics.nets_of(inst) if net in owned)
        nets = sorted(nets)
        commands = {}
        for scene in self.scenes:
            lines = []
            for net in nets:
                pi, elmore = self.parasitics.annotation(net, self.corner[scene])
                lines.append(parasitics_command(net, pi, elmore))
            commands[scene] = lines
        if nets:
            self.timer.each(commands, strict)
        self.annotated = True
        return nets

    def measure(self, pins, cached=False, strict=True):
        key = (self.commits, tuple(pins))
        if cached and key in self.before_cache:
            return self.before_cache[key]
        cone = self.timer.cone(pins, strict) if pins else {scene: ({}, {}) for scene in self.scenes}
        records = self.timer.pins(pins, strict, drv_only=True) if pins else {}
        state = {}
        for scene in self.scenes:
            setup, hold = cone.get(scene, ({}, {}))
            # The fan-out also stops at clock pins, which are no endpoints
            setup = {name: value for name, value in setup.items() if name in self.endpoint_names}
            hold = {name: value for name, value in hold.items() if name in self.endpoint_names}
            drv = {}
            for pin, record in sorted(records.get(scene, {}).items()):
                drv.update(self.timer.pin_drv(scene, pin, record))
            for pin in pins:
                for kind in ("slew", "cap", "fanout"):
                    drv.setdefault(f"{kind} {pin}", 0.0)
            state[scene] = SceneState(setup, hold, drv)
        if cached:
            self.before_cache = {key: state}
        return state

    def close_open(self, keep):
        """Leave the kept outcome's transaction open and undo any other."""
        if self.open_outcome is None:
            if keep is not None:
                self.reopen(keep)
            return
        if keep is not None and self.open_outcome is keep:
            return
        self.undo()
        if keep is not None:
            self.reopen(keep)

    def reopen(self, outcome):
        self.open(outcome.plan)
        self.open_outcome = outcome

    def undo(self):
        self.timing_version += 1
        annotated = set(self.trial_nets) if self.annotated else set()
        unsure = set(self.trial_nets) - annotated
        self.timer.broadcast("eco::undo")
        self.parasitics.rollback()
        self.netlist.rollback()
        self.placement.rollback()
        self.open_outcome = None
        self.restore_extracted(annotated)
        # A trial that stopped inside its annotations may have left some of them in the timer,
        # so those nets read their extraction again
        owned = self.parasitics.touched
        for net in sorted(net for net in unsure if net not in owned and net in self.netlist.nets):
            self.timer.broadcast(f"q::restore_extracted {changes.tcl_word(net)}")

    def restore_extracted(self, nets, strict=True):
        """Nets that the trial annotated and that the tool does not own get their extracted
        reduction back, in a transaction of its own."""
        if not self.master_restores:
            return
        owned = self.parasitics.touched
        nets = sorted(net for net in nets if net not in owned and net in self.netlist.nets)
        if not nets:
            return
        self.timing_version += 1
        commands = {}
        for scene in self.scenes:
            lines = ["eco::begin restore"]
            for net in nets:
                pi, elmore = self.parasitics.annotation(net, self.corner[scene])
                lines.append(parasitics_command(net, pi, elmore))
            commands[scene] = lines + ["eco::commit"]
        self.timer.each(commands, strict)
        # The timer now holds these as annotations, which must follow later edits of their cells
        self.restored.update(nets)

    def commit(self, outcome, pass_name):
        plan = outcome.plan
        self.timer.broadcast("eco::commit")
        self.timing_version += 1
        self.placement.commit()
        self.netlist.commit()
        self.parasitics.commit()
        self.open_outcome = None
        self.commits += 1
        self.changes.add(plan.ident, plan.edits)
        self.acceptor.commit(outcome.before, outcome.after)
        self.area_used += plan.area
        for scene in self.scenes:
            old = outcome.before.get(scene, SceneState())
            new = outcome.after.get(scene, SceneState())
            self.tns[scene]["setup"] -= tns_growth(old.setup, new.setup)
            self.tns[scene]["hold"] -= tns_growth(old.hold, new.hold)
            current = self.current[scene]
            current.setup.update(new.setup)
            current.hold.update(new.hold)
            for key, amount in new.drv.items():
                if amount > 0.0:
                    current.drv[key] = amount
                else:
                    current.drv.pop(key, None)
        for edit in plan.edits:
            kind = edit[0]
            if kind == "swap":
                kind = plan.candidate.action if edit[1] == plan.candidate.inst else "swap"
            self.edit_counts[kind] += 1
            self.pass_counts[pass_name][kind] += 1
        self.pass_counts[pass_name]["commits"] += 1
        self.note_predicted(plan, outcome.after)
        self.check_netcap(outcome.touched)
        self.log(f"commit {plan.ident} {pass_name} {plan.candidate.name} area {plan.area:.3f} "
                 f"used {self.area_used:.3f}")

    def check_netcap(self, nets):
        if not nets:
            return
        reported = self.timer.netcap(sorted(nets))
        for scene in self.scenes:
            for net in sorted(nets):
                expected = self.parasitics.net_cap(net, self.corner[scene])
                found = reported.get(scene, {}).get(net)
                if found is None or abs(found - expected) > NETCAP_TOLERANCE_FF:
                    raise InternalError(f"net {net} in {scene}: worker capacitance {found} fF, "
                                        f"master {expected:.4f} fF")

    def note_predicted(self, plan, after):
        near = self.two_stages(plan.affected + ([plan.new_inst] if plan.new_inst else []))
        for scene in self.scenes:
            state = after.get(scene, SceneState())
            for endpoint in sorted(set(state.setup) | set(state.hold)):
                if endpoint in near:
                    self.predicted.setdefault(scene, set()).add(endpoint)

    def two_stages(self, insts):
        found = set()
        frontier = [name for name in insts if name in self.netlist.insts]
        for _ in range(2):
            following = []
            for name in frontier:
                cell = self.netlist.insts[name]
                for pin, net in sorted(cell.pins.items()):
                    if net not in self.netlist.nets:
                        continue
                    if self.netlist.direction(name, pin) != "OUTPUT" and name not in insts:
                        continue
                    for inst, load in self.netlist.nets[net].pins:
                        found.add(self.netlist.name(inst, load))
                        if inst is not None and inst not in insts:
                            following.append(inst)
            frontier = sorted(set(following))
        return found

    def area_figures(self):
        return {"area_used_um2": round(self.area_used, 3), "area_budget_um2": round(self.area_budget, 3),
                "hold_reserve_um2": round(self.hold_reserve_area, 3)}

    # LEFTOVERS
    def explain(self):
        left = []
        guarded = 0
        goal = self.setup_goal_met()
        for scene in self.scenes:
            state = self.current[scene]
            for endpoint, slack in sorted(state.setup.items()):
                if slack >= 0.0:
                    continue
                if self.corner[scene] != self.config.setup_corner:
                    reason = Left("not_run", {"setup_corner": self.config.setup_corner})
                elif goal:
                    reason = Left("setup_goal", {"tns_ps": round(self.tns[scene]["setup"], 3),
                                                 "start_tns_ps": round(self.start_tns[scene]["setup"], 3),
                                                 "stop_fraction": SETUP_STOP_FRACTION})
                else:
                    reason = self.reasons.get(("setup", endpoint)) or self.default_reason("setup")
                left.append(entry(scene, "setup", endpoint, slack, reason))
            for endpoint, slack in sorted(state.hold.items()):
                if slack >= self.margins.hold_ps:
                    continue
                if self.corner[scene] not in self.config.hold_corners:
                    reason = Left("not_run", {"hold_corners": self.config.hold_corners})
                else:
                    reason = self.reasons.get(("hold", endpoint))
                    # A claim is proved again on the final netlist, since later edits can open a point
                    if (reason is None and not self.time_out) or (reason is not None and reason.unfixable):
                        self.prove_hold(endpoint, scene)
                        reason = self.reasons.get(("hold", endpoint))
                    reason = reason or self.default_reason("hold")
                    if reason.code not in PROOF_CODES:
                        reason = Left(reason.code, reason.figures, unfixable=False)
                left.append(entry(scene, "hold", endpoint, slack, reason))
            for key, amount in sorted(state.drv.items()):
                # A pin within the guard but under the limit is no violation
                over = self.timer.over_limit(scene, key, amount)
                if amount <= 0.0 or over <= 0.0:
                    guarded += amount > 0.0
                    continue
                kind, _, pin = key.partition(" ")
                reason = self.reasons.get(("drv", key)) or self.default_reason("drv")
                left.append(entry(scene, kind, pin, -over, Left(reason.code, dict(reason.figures, over_limit=round(over, 4),
                                                                                   over_guard=round(amount, 4)))))
        if guarded:
            self.log(f"left {guarded} DRV pins within the guard and under their limit")
        self.left = left
        return left

    def default_reason(self, kind):
        if self.time_out or (kind == "setup" and self.setup_time_out):
            return Left("time_budget", {"minutes": self.config.minutes,
                                        "hold_share": HOLD_TIME_SHARE if kind == "setup" else 0.0})
        if self.area_out:
            return Left("area_budget", self.area_figures())
        return Left("not_run", {"rounds": self.rounds, "commits": self.commits})

    def prove_hold(self, endpoint, scene):
        """Rulings of every point without a trial: the structural rules, setup headroom, and room
        for the narrowest delay cell within the window and the displacement cap."""
        need = self.margins.hold_ps - self.current[scene].hold[endpoint]
        points, complete, _ = self.hold_points(endpoint, scene)
        setup = self.point_setup(points)
        rulings = {}
        for point in points:
            ruling = self.rule_point(point, need, scene, setup) or self.rule_room(point, endpoint)
            if ruling is not None:
                rulings[point] = ruling
        self.record_hold_reason(endpoint, scene, need, points, complete, rulings)

    def rule_room(self, point, endpoint):
        masters = self.delay_masters()
        if not masters:
            return None
        narrowest = min(masters, key=lambda master: (self.library.width(master), master))
        pin = self.netlist.split(point)
        x, y = self.netlist.pin_place(*pin)
        if self.placement.place_insert("teco_probe", self.library.width(narrowest), x, y) is not None:
            return None
        probe = Candidate(f"probe {point}", "insert", master=narrowest, x=x, y=y, point=point)
        return Left("no_room", self.room_figures(probe))


def entry(scene, kind, endpoint, slack, reason):
    item = {"scene": scene, "kind": kind, "endpoint": endpoint, "slack_ps": round(slack, 3),
            "reason": reason.code, "figures": reason.figures}
    if kind == "hold":
        item["unfixable"] = bool(reason.unfixable)
    return item


def restrict(before, after):
    view = {}
    for scene, state in after.items():
        old = before.get(scene, SceneState())
        view[scene] = SceneState({name: old.setup[name] for name in state.setup if name in old.setup},
                                 {name: old.hold[name] for name in state.hold if name in old.hold},
                                 {name: old.drv.get(name, 0.0) for name in state.drv})
    return view


def target_change(kind, target, before, after):
    scene, name = target
    old = before.get(scene)
    new = after.get(scene)
    if old is None or new is None:
        return 0.0
    if kind == "drv":
        return old.drv.get(name, 0.0) - max(0.0, new.drv.get(name, 0.0))
    old_value = getattr(old, kind).get(name)
    new_value = getattr(new, kind).get(name)
    if old_value is None or new_value is None:
        return 0.0
    return new_value - old_value


def target_need(kind, target, before, margins):
    scene, name = target
    old = before.get(scene)
    if old is None:
        return 0.0
    if kind == "drv":
        return old.drv.get(name, 0.0)
    value = getattr(old, kind).get(name)
    if value is None:
        return 0.0
    limit = margins.setup_guard_ps if kind == "setup" else margins.hold_ps
    return limit - value


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def number(value):
    return f"{value:.6g}"


def parasitics_command(net, pi, elmore):
    c_near, resistance, c_far = pi
    pairs = []
    for pin in sorted(elmore):
        pairs += [pin, number(elmore[pin])]
    return (f"eco::parasitics {changes.tcl_word(net)} {{{number(c_near)} {number(resistance)} {number(c_far)}}} "
            f"{changes.tcl_list(pairs)}")
