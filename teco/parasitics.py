import concurrent.futures
import json
import logging
import multiprocessing
import statistics
from collections import OrderedDict
from collections.abc import Callable
from functools import lru_cache
from typing import NamedTuple

from teco import spef as spef_io
from teco.steiner import Tree, TreeRC, elmore_terms, rsmt, tree_rc

LOG = logging.getLogger("teco.parasitics")

MIN_START_UM = 0.5              # below this a start estimate gives no ratio
CORRECTION_RANGE = (0.5, 2.0)   # SPEF over estimate, for nets made by a split
FIT_MAX_PINS = 8
SPEF_CACHE_NETS = 4096

PinKey = tuple[str | None, str]     # (instance, pin), or (None, port)
Pi = tuple[float, float, float]


class ParasiticError(Exception):
    pass


@lru_cache(maxsize=200_000)
def _tree(points: tuple[tuple[float, float], ...]) -> Tree:
    return rsmt(list(points))


def _clamp(value: float) -> float:
    low, high = CORRECTION_RANGE
    return min(max(value, low), high)


def _ratio(now: float, start: float) -> float:
    return now / start if start > 0.0 else 1.0


# ESTIMATOR

class Sample(NamedTuple):
    net: str
    points: tuple[tuple[float, float], ...]   # um
    driver: int
    pin_caps: tuple[float, ...]               # fF
    wire_cap: float                           # SPEF, fF
    elmore: dict[int, float]                  # SPEF Elmore per load index, pin caps included, ps


class Estimator:
    """Wire resistance and capacitance per micron of a Steiner tree, for one corner."""

    def __init__(self, corner: str = "", r_per_um: float | None = None,
                 c_per_um: float | None = None):
        self.corner = corner
        self.r_per_um = r_per_um
        self.c_per_um = c_per_um
        self.nets = 0
        self.loads = 0
        self.cap_error: float | None = None
        self.elmore_error: float | None = None

    @property
    def fitted(self) -> bool:
        return self.r_per_um is not None and self.c_per_um is not None

    def _need_fit(self):
        if not self.fitted:
            raise ParasiticError(f"estimator of corner {self.corner or '?'} is not fitted")

    def fit(self, samples: list[Sample]) -> dict:
        """Least squares through the origin: wire cap on tree length, then SPEF
        Elmore on the tree's Elmore terms with the fitted capacitance."""
        cap_cross = cap_square = 0.0
        lengths = []
        for sample in samples:
            length = _tree(sample.points).length()
            lengths.append(length)
            cap_cross += length * sample.wire_cap
            cap_square += length * length
        if cap_square <= 0.0:
            raise ParasiticError(f"corner {self.corner}: no net with wire to fit against")
        c_per_um = cap_cross / cap_square

        terms = []
        res_cross = res_square = 0.0
        for sample in samples:
            tree = _tree(sample.points)
            for index, (term_a, term_b) in elmore_terms(tree, sample.driver, sample.pin_caps).items():
                measured = sample.elmore.get(index)
                if measured is None:
                    continue
                term = c_per_um * term_a + term_b
                terms.append((term, measured))
                res_cross += term * measured
                res_square += term * term
        if res_square <= 0.0:
            raise ParasiticError(f"corner {self.corner}: no load with wire to fit against")
        r_per_um = res_cross / res_square

        cap_errors = [abs(c_per_um * length - s.wire_cap) / s.wire_cap
                      for s, length in zip(samples, lengths) if s.wire_cap > 0.0]
        elmore_errors = [abs(r_per_um * term - measured) / measured
                         for term, measured in terms if measured > 0.0]
        self.r_per_um = r_per_um
        self.c_per_um = c_per_um
        self.nets = len(samples)
        self.loads = len(terms)
        self.cap_error = statistics.median(cap_errors) if cap_errors else None
        self.elmore_error = statistics.median(elmore_errors) if elmore_errors else None
        LOG.info("corner %s: c %.5f fF/um, r %.6f kohm/um over %d nets and %d loads, "
                 "median error %s wire cap, %s Elmore", self.corner, c_per_um, r_per_um,
                 self.nets, self.loads, _percent(self.cap_error), _percent(self.elmore_error))
        return self.report()

    def report(self) -> dict:
        return {"corner": self.corner, "r_kohm_per_um": self.r_per_um,
                "c_ff_per_um": self.c_per_um, "nets": self.nets, "loads": self.loads,
                "median_cap_error": self.cap_error, "median_elmore_error": self.elmore_error}

    def rc(self, points, driver: int, pin_caps, cap_scale: float = 1.0,
           res_scale: float = 1.0) -> TreeRC:
        self._need_fit()
        if not points:
            return TreeRC((0.0, 0.0, 0.0), {}, 0.0, 0.0)
        tree = _tree(tuple((float(x), float(y)) for x, y in points))
        return tree_rc(tree, driver, self.r_per_um * res_scale, self.c_per_um * cap_scale,
                       pin_caps)

    def estimate(self, points, pin_caps, driver: int = 0) -> tuple[Pi, dict[int, float]]:
        result = self.rc(points, driver, pin_caps)
        return result.pi, result.elmore


def _percent(value):
    return "n/a" if value is None else f"{100.0 * value:.1f}%"


# PARASITIC MODEL

_MISSING = object()
_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


class NetView(NamedTuple):
    pins: tuple[PinKey, ...]
    names: tuple[str, ...]
    points: tuple[tuple[float, float], ...]     # um
    driver: int


class ParasiticModel:
    """Parasitics of every net as the engine edits the block.

    The engine reports each edit with ``swap``, ``move`` or ``insert_buffer``
    inside ``begin``/``commit`` (or ``rollback``); the model decides which nets
    the edit touches.
    """

    def __init__(self, dump, spefs: dict, estimators: dict[str, Estimator],
                 pin_cap: Callable[[str, str, str], float]):
        if isinstance(dump, str):
            with open(dump) as handle:
                dump = json.load(handle)
        self.dbu = float(dump["dbu"])
        self.masters = dump["masters"]
        self.spefs = {corner: spef_io.read(value) if isinstance(value, str) else value
                      for corner, value in spefs.items()}
        self.estimators = estimators
        self.pin_cap = pin_cap
        missing = set(self.spefs) ^ set(self.estimators)
        if missing:
            raise ParasiticError(f"corners without both SPEF and estimator: {sorted(missing)}")

        self._master: dict[str, str] = {}
        self._place: dict[str, tuple[int, int, str]] = {}
        for inst in dump["insts"]:
            self._master[inst["name"]] = inst["master"]
            self._place[inst["name"]] = (inst["x"], inst["y"], inst["orient"])
        self._start_master = dict(self._master)
        self._start_place = dict(self._place)
        self._ports = {port["name"] for port in dump.get("ports", [])}

        self._net_pins: dict[str, tuple[PinKey, ...]] = {}
        self._inst_nets: dict[str, tuple[str, ...]] = {}
        self._dir: dict[PinKey, str] = {}
        self._start_xy: dict[PinKey, tuple[float, float]] = {}
        inst_nets: dict[str, list[str]] = {}
        for net in dump["nets"]:
            if "special" in net.get("flags", ()):
                continue
            keys = []
            for pin in net["pins"]:
                key = (pin["inst"], pin["pin"])
                keys.append(key)
                self._dir[key] = pin.get("dir", "INPUT")
                self._start_xy[key] = (pin["x"], pin["y"])
                if pin["inst"] is not None:
                    inst_nets.setdefault(pin["inst"], []).append(net["name"])
            self._net_pins[net["name"]] = tuple(keys)
        self._inst_nets = {inst: tuple(dict.fromkeys(nets)) for inst, nets in inst_nets.items()}
        self._start_pins = dict(self._net_pins)

        self._origin: dict[str, str] = {}       # split nets -> their start net
        self._touched: dict[str, bool] = {}
        self._journal: list | None = None
        self._pin_caps: dict[tuple[str, str, str], float] = {}
        self._port_loads: dict[tuple[str, str], float] = {}   # (corner, port) -> fF set by the SDC
        self._spef_cache: OrderedDict[tuple[str, str], spef_io.SpefNet | None] = OrderedDict()
        self._start_cache: dict[tuple[str, str], dict] = {}
        self._start_views: dict[str, NetView] = {}

    # TRANSACTIONS

    def begin(self):
        if self._journal is not None:
            raise ParasiticError("transaction already open")
        self._journal = []

    def commit(self):
        if self._journal is None:
            raise ParasiticError("commit without begin")
        self._journal = None

    def rollback(self) -> set[str]:
        """Undo the open transaction; returns the nets whose parasitics it changed."""
        if self._journal is None:
            raise ParasiticError("rollback without begin")
        nets = set()
        for table, key, old in reversed(self._journal):
            if table is self._touched or table is self._net_pins:
                nets.add(key)
            if old is _MISSING:
                table.pop(key, None)
            else:
                table[key] = old
        self._journal = None
        return nets

    def _set(self, table, key, value):
        if self._journal is not None:
            self._journal.append((table, key, table.get(key, _MISSING)))
        if value is _MISSING:
            table.pop(key, None)
        else:
            table[key] = value

    # EDITS

    @property
    def touched(self) -> set[str]:
        """Tool-owned nets: their annotation replaces the SPEF in the workers."""
        return set(self._touched)

    def touch(self, net: str):
        self._need_net(net)
        if net not in self._touched:
            self._set(self._touched, net, True)

    def nets_of(self, inst: str) -> tuple[str, ...]:
        return self._inst_nets.get(inst, ())

    def pins(self, net: str) -> list[str]:
        self._need_net(net)
        return [self._pin_name(key) for key in self._net_pins[net]]

    def swap(self, inst: str, master: str) -> list[str]:
        """Change a master; returns the nets touched (none for equal pin shapes)."""
        old = self._need_inst(inst)
        if master not in self.masters:
            raise ParasiticError(f"unknown master {master}")
        if master == old:
            return []
        self._set(self._master, inst, master)
        old_pins = self.masters[old]["pins"]
        new_pins = self.masters[master]["pins"]
        nets = self.nets_of(inst)
        for pin in set(old_pins) | set(new_pins):
            if (old_pins.get(pin, {}).get("shapes") != new_pins.get(pin, {}).get("shapes")):
                for net in nets:
                    self.touch(net)
                return list(nets)
        return []

    def move(self, inst: str, x: int, y: int, orient: str) -> list[str]:
        self._need_inst(inst)
        place = (int(x), int(y), _ORIENT.get(orient, orient))
        if place == self._place[inst]:
            return []
        self._set(self._place, inst, place)
        nets = self.nets_of(inst)
        for net in nets:
            self.touch(net)
        return list(nets)

    def insert_buffer(self, name: str, master: str, net: str, new_net: str,
                      loads: list[str], x: int, y: int, orient: str) -> list[str]:
        """Mirror of eco::insert_buffer: LOADS move from NET to NEW_NET behind NAME."""
        self._need_net(net)
        if name in self._master:
            raise ParasiticError(f"instance {name} exists")
        if new_net in self._net_pins:
            raise ParasiticError(f"net {new_net} exists")
        if master not in self.masters:
            raise ParasiticError(f"unknown master {master}")
        inputs = [p for p, v in self.masters[master]["pins"].items() if v.get("dir") == "INPUT"]
        outputs = [p for p, v in self.masters[master]["pins"].items() if v.get("dir") == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise ParasiticError(f"{master} is not a buffer: inputs {inputs}, outputs {outputs}")

        moved = [self._pin_key(load) for load in loads]
        present = set(self._net_pins[net])
        for key, load in zip(moved, loads):
            if key not in present:
                raise ParasiticError(f"{load} is not on net {net}")
            if self._dir.get(key) == "OUTPUT":
                raise ParasiticError(f"{load} drives net {net}")

        self._set(self._master, name, master)
        self._set(self._place, name, (int(x), int(y), _ORIENT.get(orient, orient)))
        self._set(self._dir, (name, inputs[0]), "INPUT")
        self._set(self._dir, (name, outputs[0]), "OUTPUT")
        self._set(self._inst_nets, name, (net, new_net))
        moved_set = set(moved)
        remaining = tuple(k for k in self._net_pins[net] if k not in moved_set)
        self._set(self._net_pins, net, remaining + ((name, inputs[0]),))
        self._set(self._net_pins, new_net, ((name, outputs[0]),) + tuple(moved))
        for inst in dict.fromkeys(key[0] for key in moved if key[0] is not None):
            nets = [n for n in self._inst_nets.get(inst, ()) if n != net or self._still_on(inst, n)]
            if new_net not in nets:
                nets.append(new_net)
            self._set(self._inst_nets, inst, tuple(nets))
        origin = self._origin.get(net, net)
        self._set(self._origin, net, origin)
        self._set(self._origin, new_net, origin)
        self.touch(net)
        self.touch(new_net)
        return [net, new_net]

    def _still_on(self, inst, net):
        return any(key[0] == inst for key in self._net_pins.get(net, ()))

    # QUERIES

    def net_cap(self, net: str, corner: str) -> float:
        """Wire plus pin capacitance of a net, as the workers must report it."""
        if net in self._touched:
            pi, _ = self.annotation(net, corner)
            return pi[0] + pi[2]
        view = self._view(net)
        caps = self._caps(view.pins, corner, start=False)
        spef_net = self._spef_net(net, corner)
        if spef_net is not None:
            return spef_net.wire_cap() + sum(caps)
        pi, _ = self.annotation(net, corner)
        return pi[0] + pi[2]

    def mode(self, net: str) -> str:
        """How a net's parasitics are found: spef, scaled, corrected or estimate."""
        self._need_net(net)
        corner = next(iter(self.spefs))
        in_spef = self._spef_net(net, corner) is not None
        if net not in self._touched:
            return "spef" if in_spef else "estimate"
        origin = self._origin.get(net)
        if origin is None:
            return "scaled" if in_spef else "estimate"
        return "corrected" if self._spef_net(origin, corner) is not None else "estimate"

    # CALIBRATION

    def samples(self, corner: str, max_pins: int = FIT_MAX_PINS) -> list[Sample]:
        """Every start net with 2 to max_pins pins and a matching SPEF net."""
        result = []
        skipped = 0
        for net, keys in self._start_pins.items():
            if not 2 <= len(keys) <= max_pins:
                continue
            profile = self._start_profile(net, corner)
            if profile is None:
                skipped += 1
                continue
            elmore = {index: profile["spef_elmore"][name]
                      for index, name in enumerate(profile["spef_names"])
                      if index != profile["driver"]}
            result.append(Sample(net, profile["points"], profile["driver"], profile["caps"],
                                 profile["spef_wire_cap"], elmore))
        if skipped:
            LOG.warning("corner %s: %d nets left out of the fit (no SPEF net or pins differ)",
                        corner, skipped)
        return result

    def calibrate(self, jobs: int = 1) -> dict[str, dict]:
        """Fit every corner's estimator; with jobs, the corners are fitted side by side."""
        corners = list(self.spefs)
        if jobs < 2 or len(corners) < 2 or "fork" not in multiprocessing.get_all_start_methods():
            return {corner: self.estimators[corner].fit(self.samples(corner)) for corner in corners}

        # Forked processes share the model as it stands, so nothing large is pickled. Each sends back
        # its estimator's figures, which are the same as a fit here would give.
        global _FORKED
        _FORKED = self
        try:
            context = multiprocessing.get_context("fork")
            with concurrent.futures.ProcessPoolExecutor(min(jobs, len(corners)), mp_context=context) as pool:
                fitted = dict(zip(corners, pool.map(_fit_forked, corners)))
        finally:
            _FORKED = None
        fits = {}
        for corner in corners:
            report, state = fitted[corner]
            vars(self.estimators[corner]).update(state)
            fits[corner] = report
        return fits

    # INTERNALS

    def _need_net(self, net):
        if net not in self._net_pins:
            raise ParasiticError(f"unknown net {net}")

    def _need_inst(self, inst):
        try:
            return self._master[inst]
        except KeyError:
            raise ParasiticError(f"unknown instance {inst}") from None

    def _pin_key(self, name: str) -> PinKey:
        if name in self._ports:
            return (None, name)
        inst, _, pin = name.rpartition("/")
        if not inst:
            raise ParasiticError(f"bad pin name {name}")
        return (inst, pin)

    @staticmethod
    def _pin_name(key: PinKey) -> str:
        return key[1] if key[0] is None else f"{key[0]}/{key[1]}"

    @staticmethod
    def _spef_name(key: PinKey) -> str:
        if key[0] is None:
            return spef_io.canonical(key[1])
        return f"{spef_io.canonical(key[0])}/{spef_io.canonical(key[1])}"

    def _shape_xy(self, master, pin, place):
        cell = self.masters[master]
        shapes = cell["pins"].get(pin, {}).get("shapes") or []
        if shapes:
            _, x0, y0, x1, y1 = shapes[0]
            cx, cy = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        else:
            cx, cy = cell["width"] / 2.0, cell["height"] / 2.0
        x, y, orient = place
        width, height = cell["width"], cell["height"]
        if orient == "R0":
            return x + cx, y + cy
        if orient == "MX":
            return x + cx, y + height - cy
        if orient == "MY":
            return x + width - cx, y + cy
        if orient == "R180":
            return x + width - cx, y + height - cy
        raise ParasiticError(f"orientation {orient} of a moved cell is not supported")

    def _xy(self, key: PinKey, start: bool) -> tuple[float, float]:
        inst, pin = key
        if inst is None:
            return self._start_xy[key]
        if start:
            return self._start_xy[key]
        master, place = self._master[inst], self._place[inst]
        if inst in self._start_master and key in self._start_xy:
            start_master, start_place = self._start_master[inst], self._start_place[inst]
            if master == start_master and place == start_place:
                return self._start_xy[key]
            # Offset from the dump's own pin place, so the convention cancels
            now = self._shape_xy(master, pin, place)
            was = self._shape_xy(start_master, pin, start_place)
            sx, sy = self._start_xy[key]
            return sx + now[0] - was[0], sy + now[1] - was[1]
        return self._shape_xy(master, pin, place)

    def _view(self, net: str, start: bool = False) -> NetView:
        if start:
            view = self._start_views.get(net)
            if view is None:
                view = self._start_views[net] = self._make_view(net, True)
            return view
        return self._make_view(net, False)

    def _make_view(self, net: str, start: bool) -> NetView:
        keys = self._start_pins[net] if start else self._net_pins[net]
        points = tuple((x / self.dbu, y / self.dbu)
                       for x, y in (self._xy(key, start) for key in keys))
        directions = [self._dir.get(key, "INPUT") for key in keys]
        driver = 0
        for wanted in (lambda k, d: k[0] is not None and d == "OUTPUT",
                       lambda k, d: k[0] is None and d == "INPUT",
                       lambda k, d: d == "INOUT"):
            found = [i for i, (k, d) in enumerate(zip(keys, directions)) if wanted(k, d)]
            if found:
                driver = found[0]
                break
        return NetView(keys, tuple(self._pin_name(k) for k in keys), points, driver)

    def _caps(self, keys, corner, start: bool) -> tuple[float, ...]:
        masters = self._start_master if start else self._master
        caps = []
        for inst, pin in keys:
            if inst is None:
                caps.append(self._port_loads.get((corner, pin), 0.0))
                continue
            lookup = (corner, masters[inst], pin)
            value = self._pin_caps.get(lookup)
            if value is None:
                value = float(self.pin_cap(*lookup))
                if value < 0.0:
                    raise ParasiticError(f"negative pin capacitance {value} for {lookup}")
                self._pin_caps[lookup] = value
            caps.append(value)
        return tuple(caps)

    def _spef_net(self, net, corner):
        key = (net, corner)
        cache = self._spef_cache
        if key in cache:
            cache.move_to_end(key)
            return cache[key]
        spef = self.spefs[corner]
        found = spef.nets[net] if net in spef else None
        cache[key] = found
        # Parsed networks are large, so only the recent ones stay
        if len(cache) > SPEF_CACHE_NETS:
            cache.popitem(last=False)
        return found

    def _spef_caps(self, spef_net, view, caps, where):
        """Map pin caps onto SPEF connection names; the pin sets must agree."""
        names = [self._spef_name(key) for key in view.pins]
        conns = {conn.name for conn in spef_net.conns}
        if set(names) != conns:
            raise ParasiticError(f"{where}: SPEF pins {sorted(conns)} differ from the "
                                 f"database's {sorted(names)}")
        return names, dict(zip(names, caps))

    def _start_profile(self, net, corner):
        key = (net, corner)
        if key in self._start_cache:
            return self._start_cache[key]
        spef_net = self._spef_net(net, corner)
        view = self._view(net, start=True)
        caps = self._caps(view.pins, corner, start=True)
        profile = None
        if spef_net is not None:
            try:
                names, cap_map = self._spef_caps(spef_net, view, caps, f"net {net}")
            except ParasiticError:
                names = None
            if names is not None:
                loaded = spef_net.reduce(cap_map)
                profile = {"points": view.points, "driver": view.driver, "caps": caps,
                           "spef_names": names, "spef_elmore": loaded.elmore,
                           "spef_wire_cap": spef_net.wire_cap(), "spef_net": net}
        self._start_cache[key] = profile
        return profile

    def port_nets(self) -> dict[str, list[str]]:
        """Nets that reach a port, with their ports."""
        found = {}
        for net, keys in sorted(self._net_pins.items()):
            ports = [pin for inst, pin in keys if inst is None]
            if ports:
                found[net] = ports
        return found

    def cell_pin_cap(self, net: str, corner: str) -> float:
        """Pin capacitance of a net's cell pins, ports left out."""
        keys = [key for key in self._view(net).pins if key[0] is not None]
        return sum(self._caps(keys, corner, start=False))

    def set_port_load(self, corner: str, port: str, value: float):
        """The load that the SDC sets on a port, as the timer counts it in the net's pin
        capacitance. Without it a pi model falls short of the pins and the timer refuses it."""
        if value < 0.0:
            raise ParasiticError(f"negative load {value} on port {port}")
        self._port_loads[(corner, port)] = value
        self._start_cache.clear()
        self._start_views.clear()

    def annotation(self, net: str, corner: str) -> tuple[Pi, dict[str, float]]:
        """Pi model (c_near fF, r kohm, c_far fF, pin caps included) and Elmore ps per load."""
        pi, elmore = self._annotation(net, corner)
        # Negative extracted capacitors could pull an Elmore sum below zero
        return pi, {pin: max(delay, 0.0) for pin, delay in elmore.items()}

    def _annotation(self, net, corner):
        self._need_net(net)
        estimator = self.estimators[corner]
        view = self._view(net)
        caps = self._caps(view.pins, corner, start=False)
        spef_net = self._spef_net(net, corner)

        if net not in self._touched and spef_net is not None:
            names, cap_map = self._spef_caps(spef_net, view, caps, f"net {net}")
            reduced = spef_net.reduce(cap_map)
            return reduced.pi, self._by_pin(view, names, reduced.elmore)

        origin = self._origin.get(net)
        if net in self._touched and origin is None and spef_net is not None:
            return self._scaled(net, corner, view, caps, spef_net, estimator)
        if origin is not None and self._spef_net(origin, corner) is not None:
            return self._corrected(origin, corner, view, caps, estimator)

        estimate = estimator.rc(view.points, view.driver, caps)
        return estimate.pi, {view.names[i]: d for i, d in estimate.elmore.items()}

    def _by_pin(self, view, spef_names, elmore):
        return {name: elmore[spef_name]
                for index, (name, spef_name) in enumerate(zip(view.names, spef_names))
                if index != view.driver}

    def _scaled(self, net, corner, view, caps, spef_net, estimator):
        """SPEF network with wire scaled by the estimate now over the estimate at start."""
        start = self._view(net, start=True)
        if start.pins != view.pins:
            raise ParasiticError(f"net {net} changed its pins without a split")
        names, cap_map = self._spef_caps(spef_net, view, caps, f"net {net}")
        start_tree = _tree(start.points)
        cap_ratio = res_ratio = 1.0
        load_ratio = {}
        if start_tree.length() >= MIN_START_UM:
            zeros = (0.0,) * len(caps)
            now_bare = estimator.rc(view.points, view.driver, zeros)
            start_bare = estimator.rc(start.points, start.driver, zeros)
            now_loaded = estimator.rc(view.points, view.driver, caps)
            start_loaded = estimator.rc(start.points, start.driver, caps)
            cap_ratio = _ratio(now_bare.length, start_bare.length)
            res_ratio = _ratio(now_bare.pi[1], start_bare.pi[1])
            paths = _path_lengths(start_tree, start.driver)
            for index, delay in start_loaded.elmore.items():
                if paths[index] >= MIN_START_UM:
                    load_ratio[index] = _ratio(now_loaded.elmore[index], delay)
        scaled = spef_net.reduce(cap_map, cap_scale=cap_ratio, res_scale=res_ratio)
        plain = spef_net.reduce(cap_map)
        elmore = {}
        for index, (name, spef_name) in enumerate(zip(view.names, names)):
            if index != view.driver:
                elmore[name] = plain.elmore[spef_name] * load_ratio.get(index, 1.0)
        return scaled.pi, elmore

    def _corrected(self, origin, corner, view, caps, estimator):
        """Estimate of the present tree times the start net's own SPEF/estimate ratio."""
        profile = self._start_profile(origin, corner)
        cap_fix = res_fix = delay_fix = 1.0
        if profile is not None and _tree(profile["points"]).length() >= MIN_START_UM:
            zeros = (0.0,) * len(profile["caps"])
            bare = estimator.rc(profile["points"], profile["driver"], zeros)
            loaded = estimator.rc(profile["points"], profile["driver"], profile["caps"])
            spef_wire_r = self._spef_net(profile["spef_net"], corner).reduce().pi[1]
            cap_fix = _clamp(_ratio(profile["spef_wire_cap"], bare.wire_cap))
            res_fix = _clamp(_ratio(spef_wire_r, bare.pi[1]))
            spef_sum = sum(profile["spef_elmore"][profile["spef_names"][i]]
                           for i in loaded.elmore)
            delay_fix = _clamp(_ratio(spef_sum, sum(loaded.elmore.values())))
        shaped = estimator.rc(view.points, view.driver, caps, cap_scale=cap_fix,
                              res_scale=res_fix)
        plain = estimator.rc(view.points, view.driver, caps)
        elmore = {view.names[i]: d * delay_fix for i, d in plain.elmore.items()}
        return shaped.pi, elmore


_FORKED = None
_FITTED = ("r_per_um", "c_per_um", "nets", "loads", "cap_error", "elmore_error")


def _fit_forked(corner):
    model = _FORKED
    estimator = model.estimators[corner]
    report = estimator.fit(model.samples(corner))
    return report, {name: getattr(estimator, name) for name in _FITTED}


def _path_lengths(tree: Tree, driver: int) -> list[float]:
    adjacency: list[list[int]] = [[] for _ in tree.points]
    for a, b in tree.edges:
        adjacency[a].append(b)
        adjacency[b].append(a)
    length = [0.0] * len(tree.points)
    seen = [False] * len(tree.points)
    seen[driver] = True
    order = [driver]
    for node in order:
        for other in adjacency[node]:
            if not seen[other]:
                seen[other] = True
                p, q = tree.points[node], tree.points[other]
                length[other] = length[node] + abs(p[0] - q[0]) + abs(p[1] - q[1])
                order.append(other)
    return length
