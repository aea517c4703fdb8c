import mmap
import operator
import os
import re
from collections.abc import Mapping, Sequence
from typing import NamedTuple


class SpefError(Exception):
    pass


# NAMES

_ESCAPE = re.compile(r"\\(.)")
_ESCAPED = operator.itemgetter(1)    # a match's escaped character, faster than the template r"\1"


def canonical(name: str) -> str:
    """Drop SPEF and Verilog escapes, so ``a\\[3\\]`` and ``a[3]`` meet."""
    if "\\" not in name:
        return name
    return _ESCAPE.sub(_ESCAPED, name)


def _split_last(token: str, delimiter: str) -> tuple[str, str] | None:
    index = token.rfind(delimiter)
    while index > 0 and token[index - 1] == "\\":
        index = token.rfind(delimiter, 0, index - 1)
    if index <= 0:
        return None
    return token[:index], token[index + 1:]


# MOMENTS

def pi_from_moments(y1: float, y2: float, y3: float) -> tuple[float, float, float]:
    """O'Brien and Savarino pi model (c_near, r, c_far) of admittance moments."""
    if y1 <= 0.0:
        return (0.0, 0.0, 0.0)

    # Purely capacitive load, or a resistance too small to resolve
    if y2 >= 0.0 or y3 <= 0.0 or -y2 < 1e-12 * y1 * y1:
        return (y1, 0.0, 0.0)

    c_far = min(y2 * y2 / y3, y1)
    resistance = -y3 * y3 / (y2 * y2 * y2)
    return (y1 - c_far, resistance, c_far)


# NETS

class Conn(NamedTuple):
    name: str           # inst/pin, or the port name
    dir: str            # I, O or B
    cap: float          # *L load in fF, 0 when absent
    inst: str | None
    pin: str
    node: int


class Reduction(NamedTuple):
    pi: tuple[float, float, float]
    elmore: dict[str, float]
    total_cap: float
    loops: int          # resistors dropped to break loops
    floating: float     # cap of nodes the driver does not reach, lumped at the driver


class SpefNet:
    """One *D_NET. Capacitance in fF, resistance in kohm, delay in ps.

    Coupling capacitors are grounded on this net's node. Pin capacitance is
    never part of the network: the *L values of *CONN are kept in ``conns`` only,
    and the reductions take the pin capacitances to use as an argument.
    """

    __slots__ = ("name", "total_cap", "conns", "nodes", "node_cap", "resistors")

    def __init__(self, name, total_cap, conns, nodes, node_cap, resistors):
        self.name = name
        self.total_cap = total_cap
        self.conns = conns
        self.nodes = nodes
        self.node_cap = node_cap
        self.resistors = resistors

    def __repr__(self):
        return (f"SpefNet({self.name!r}, conns={len(self.conns)}, nodes={len(self.nodes)}, "
                f"wire_cap={self.wire_cap():.4g})")

    @property
    def caps(self) -> list[tuple[str, float]]:
        return [(self.nodes[i], c) for i, c in enumerate(self.node_cap) if c]

    @property
    def res(self) -> list[tuple[str, str, float]]:
        return [(self.nodes[a], self.nodes[b], r) for a, b, r in self.resistors]

    def wire_cap(self) -> float:
        """Ground plus coupling capacitance on every node, pins excluded."""
        return sum(self.node_cap)

    def driver(self) -> Conn | None:
        """The output pin, else an input port, else a bidirectional pin."""
        for conn in self.conns:
            if conn.inst is not None and conn.dir == "O":
                return conn
        for conn in self.conns:
            if conn.inst is None and conn.dir == "I":
                return conn
        for conn in self.conns:
            if conn.dir == "B":
                return conn
        return self.conns[0] if self.conns else None

    def loads(self) -> list[Conn]:
        driver = self.driver()
        return [conn for conn in self.conns if conn is not driver]

    def pi(self, pin_caps: dict[str, float] | None = None) -> tuple[float, float, float]:
        return self.reduce(pin_caps).pi

    def elmore(self, pin_caps: dict[str, float] | None = None) -> dict[str, float]:
        return self.reduce(pin_caps).elmore

    def reduce(self, pin_caps: dict[str, float] | None = None,
               cap_scale: float = 1.0, res_scale: float = 1.0) -> Reduction:
        """Pi model at the driver and Elmore delay to every load.

        ``pin_caps`` maps conn names to the pin capacitance placed on their
        nodes (none when omitted). Wire capacitance and resistance are scaled
        by ``cap_scale`` and ``res_scale``.
        """
        count = len(self.nodes)
        if count == 0:
            return Reduction((0.0, 0.0, 0.0), {}, 0.0, 0, 0.0)
        cap = [c * cap_scale for c in self.node_cap]
        if pin_caps:
            for conn in self.conns:
                cap[conn.node] += pin_caps.get(conn.name, 0.0)

        # Parallel resistors merge, self loops go
        conductance: dict[tuple[int, int], float] = {}
        for a, b, r in self.resistors:
            if a == b:
                continue
            key = (a, b) if a < b else (b, a)
            if r <= 0.0:
                conductance[key] = float("inf")
            else:
                conductance[key] = conductance.get(key, 0.0) + 1.0 / r
        adjacency: list[list[tuple[int, float]]] = [[] for _ in range(count)]
        for (a, b), g in conductance.items():
            r = 0.0 if g == float("inf") else res_scale / g
            adjacency[a].append((b, r))
            adjacency[b].append((a, r))

        driver = self.driver()
        root = driver.node if driver is not None else 0

        # Spanning tree by depth-first search; a resistor closing a loop is dropped
        parent = [-1] * count
        parent_r = [0.0] * count
        seen = [False] * count
        order = []
        stack = [root]
        seen[root] = True
        while stack:
            node = stack.pop()
            order.append(node)
            for other, r in adjacency[node]:
                if not seen[other]:
                    seen[other] = True
                    parent[other] = node
                    parent_r[other] = r
                    stack.append(other)
        loops = sum(1 for a, b in conductance if seen[a]) - (len(order) - 1)

        # Admittance moments, leaves first
        y1 = cap[:]
        y2 = [0.0] * count
        y3 = [0.0] * count
        for node in reversed(order):
            up = parent[node]
            if up < 0:
                continue
            r = parent_r[node]
            a1, a2, a3 = y1[node], y2[node], y3[node]
            y1[up] += a1
            y2[up] += a2 - r * a1 * a1
            y3[up] += a3 - 2.0 * r * a1 * a2 + r * r * a1 * a1 * a1

        floating = 0.0
        for node in range(count):
            if not seen[node]:
                floating += cap[node]
        pi = pi_from_moments(y1[root] + floating, y2[root], y3[root])

        # Elmore delay, root first; y1 is the downstream capacitance
        delay = [0.0] * count
        for node in order:
            up = parent[node]
            if up >= 0:
                delay[node] = delay[up] + parent_r[node] * y1[node]
        elmore = {conn.name: (delay[conn.node] if seen[conn.node] else 0.0)
                  for conn in self.conns if conn is not driver}
        return Reduction(pi, elmore, sum(cap), max(loops, 0), floating)


# FILE

_UNITS_C = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
_UNITS_R = {"OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}
_SECTION = re.compile(rb"^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|DEFINE|PDEFINE|D_NET|R_NET|D_PNET|R_PNET)\b",
                      re.M)


class Spef:
    """An indexed SPEF file. ``nets`` parses a net on each access."""

    def __init__(self, path: str, wanted: set[str] | None = None):
        self.path = path
        self.design = ""
        self.divider = "/"
        self.delimiter = ":"
        self.cap_scale = 1e3
        self.res_scale = 1e-3
        self.name_map: dict[str, str] = {}
        self._offsets: dict[str, tuple[int, int]] = {}
        self._declared: dict[str, float] = {}

        with open(path, "rb") as handle:
            size = os.fstat(handle.fileno()).st_size
            if size == 0:
                raise SpefError(f"{path}: empty file")
            self._data = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)
        self._index(wanted)
        self.nets = _LazyNets(self)

    def __contains__(self, name: str) -> bool:
        return canonical(name) in self._offsets

    def __len__(self):
        return len(self._offsets)

    def names(self) -> list[str]:
        return list(self._offsets)

    def declared_cap(self, name: str) -> float:
        """Total capacitance on the *D_NET line, in fF, without parsing the net."""
        return self._declared[canonical(name)]

    def resolve(self, token: str) -> str:
        if token.startswith("*"):
            try:
                return self.name_map[token[1:]]
            except KeyError:
                raise SpefError(f"{self.path}: name map has no {token}") from None
        return canonical(token)

    # Header, name map and net index

    def _index(self, wanted):
        data = self._data
        first = _SECTION.search(data)
        header_end = first.start() if first else len(data)
        self._header(data[:header_end].decode("utf-8", "replace"))

        for keyword in (b"*R_NET", b"*D_PNET", b"*R_PNET"):
            at = data.find(b"\n" + keyword)
            if at >= 0:
                line = data[:at].count(b"\n") + 2
                raise SpefError(f"{self.path}:{line}: {keyword.decode()} is not supported")

        start = data.find(b"*NAME_MAP")
        if start >= 0:
            stop = _SECTION.search(data, start + 9)
            block = data[start + 9:stop.start() if stop else len(data)]
            self._name_map(block)

        starts = []
        at = data.find(b"*D_NET")
        if at > 0 and data[at - 1:at] != b"\n":
            at = data.find(b"\n*D_NET", at) + 1 or -1
        while at >= 0:
            eol = data.find(b"\n", at)
            words = data[at:eol if eol >= 0 else len(data)].split()
            if len(words) < 3:
                raise SpefError(f"{self.path}: unreadable line {b' '.join(words).decode()!r}")
            starts.append((at, words[1], words[2]))
            at = data.find(b"\n*D_NET", at)
            at = at + 1 if at >= 0 else -1
        wanted_names = None if wanted is None else {canonical(n) for n in wanted}
        for index, (offset, token, total) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(data)
            name = self.resolve(token.decode())
            if wanted_names is not None and name not in wanted_names:
                continue
            if name in self._offsets:
                raise SpefError(f"{self.path}: net {name} appears twice")
            self._offsets[name] = (offset, end)
            try:
                self._declared[name] = float(total) * self.cap_scale
            except ValueError:
                raise SpefError(f"{self.path}: net {name} has total capacitance "
                                f"{total.decode()!r}") from None

    def _header(self, text):
        seen = set()
        for raw in text.splitlines():
            words = raw.split()
            if not words:
                continue
            key = words[0]
            seen.add(key)
            if key == "*DESIGN" and len(words) > 1:
                self.design = words[1].strip('"')
            elif key == "*DIVIDER" and len(words) > 1:
                self.divider = words[1]
            elif key == "*DELIMITER" and len(words) > 1:
                self.delimiter = words[1]
            elif key == "*C_UNIT":
                self.cap_scale = self._unit(words, _UNITS_C)
            elif key == "*R_UNIT":
                self.res_scale = self._unit(words, _UNITS_R)
        if "*SPEF" not in seen:
            raise SpefError(f"{self.path}: no *SPEF header line")
        for key in ("*C_UNIT", "*R_UNIT"):
            if key not in seen:
                raise SpefError(f"{self.path}: header has no {key}")

    def _unit(self, words, table):
        try:
            return float(words[1]) * table[words[2].upper()]
        except (IndexError, KeyError, ValueError):
            raise SpefError(f"{self.path}: bad unit line {' '.join(words)!r}") from None

    def _name_map(self, block):
        for raw in block.split(b"\n"):
            words = raw.split(None, 1)
            if not words:
                continue
            if len(words) != 2 or not words[0].startswith(b"*"):
                if raw.lstrip().startswith(b"//"):
                    continue
                raise SpefError(f"{self.path}: bad name map line {raw.decode(errors='replace')!r}")
            self.name_map[words[0][1:].decode()] = canonical(words[1].strip().decode())

    # One net

    def parse(self, name: str) -> SpefNet:
        key = canonical(name)
        try:
            start, end = self._offsets[key]
        except KeyError:
            raise KeyError(name) from None
        return self._parse_block(key, self._data[start:end])

    def _parse_block(self, name, block):
        where = f"{self.path}: net {name}"
        text = block.decode("utf-8", "replace")
        head, _, body = text.partition("\n")
        words = head.split()
        net_token = words[1]
        total = float(words[2]) * self.cap_scale

        # Sections by their keyword lines
        marks = []
        for keyword in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
            at = body.find(keyword)
            while at > 0 and body[at - 1] not in "\n \t":
                at = body.find(keyword, at + 1)
            if at >= 0:
                marks.append((at, keyword))
        marks.sort()
        if not marks or marks[-1][1] != "*END":
            raise SpefError(f"{where}: no *END")
        sections = {}
        for (at, keyword), (stop, _) in zip(marks, marks[1:]):
            sections[keyword] = body[at + len(keyword):stop]
        stray = body[:marks[0][0]].strip()
        if stray and not stray.startswith("//"):
            raise SpefError(f"{where}: unexpected {stray.splitlines()[0]!r}")

        node_index: dict[str, int] = {}
        tokens: list[str] = []
        node_cap: list[float] = []
        resistors: list[tuple[int, int, float]] = []
        conns: list[Conn] = []

        def node_of(token):
            index = node_index.get(token)
            if index is None:
                index = node_index[token] = len(tokens)
                tokens.append(token)
                node_cap.append(0.0)
            return index

        for raw in sections.get("*CONN", "").split("\n"):
            line = raw.strip()
            if not line or line.startswith("//") or line.startswith("*N "):
                continue
            conns.append(self._conn(line, node_of, where))

        cap_scale = self.cap_scale
        couplings = []
        for raw in sections.get("*CAP", "").split("\n"):
            parts = raw.split()
            count = len(parts)
            try:
                if count == 3:
                    token = parts[1]
                    index = node_index.get(token)
                    if index is None:
                        index = node_of(token)
                    node_cap[index] += float(parts[2]) * cap_scale
                elif count == 4:
                    couplings.append((parts[1], parts[2], float(parts[3]) * cap_scale))
                elif count and not parts[0].startswith("//"):
                    raise ValueError
            except ValueError:
                raise SpefError(f"{where}: cannot read capacitor {raw.strip()!r}") from None

        res_scale = self.res_scale
        for raw in sections.get("*RES", "").split("\n"):
            parts = raw.split()
            if len(parts) == 4:
                try:
                    value = float(parts[3]) * res_scale
                except ValueError:
                    raise SpefError(f"{where}: cannot read resistor {raw.strip()!r}") from None
                first = node_index.get(parts[1])
                if first is None:
                    first = node_of(parts[1])
                second = node_index.get(parts[2])
                if second is None:
                    second = node_of(parts[2])
                resistors.append((first, second, value))
            elif parts and not parts[0].startswith("//"):
                raise SpefError(f"{where}: cannot read resistor {raw.strip()!r}")

        # Coupling capacitance goes to ground on this net's own node
        for first, second, value in couplings:
            if self._own(first, node_index, net_token, name):
                node_cap[node_of(first)] += value
            elif self._own(second, node_index, net_token, name):
                node_cap[node_of(second)] += value
            else:
                raise SpefError(f"{where}: coupling {first} {second} touches neither node of the net")

        return SpefNet(name, total, conns, _NodeNames(self, tokens, net_token, name),
                       node_cap, resistors)

    def _own(self, token, node_index, net_token, name):
        if token in node_index:
            return True
        parts = _split_last(token, self.delimiter)
        return parts is not None and (parts[0] == net_token or self.resolve(parts[0]) == name)

    def _node_name(self, token, net_token, net_name):
        parts = _split_last(token, self.delimiter)
        if parts is None:
            return self.resolve(token)
        prefix, suffix = parts
        if prefix == net_token:
            return f"{net_name}{self.delimiter}{canonical(suffix)}"
        return f"{self.resolve(prefix)}{self.delimiter}{canonical(suffix)}"

    def _conn(self, line, node_of, where):
        words = line.split()
        if len(words) < 3 or words[0] not in ("*I", "*P"):
            raise SpefError(f"{where}: bad connection {line!r}")
        kind, token, direction = words[0], words[1], words[2]
        if direction not in ("I", "O", "B"):
            raise SpefError(f"{where}: bad direction in {line!r}")
        load = 0.0
        if "*L" in words:
            try:
                load = float(words[words.index("*L") + 1]) * self.cap_scale
            except (IndexError, ValueError):
                raise SpefError(f"{where}: bad *L in {line!r}") from None
        node = node_of(token)
        if kind == "*P":
            port = self.resolve(token)
            return Conn(port, direction, load, None, port, node)
        parts = _split_last(token, self.delimiter)
        if parts is None:
            raise SpefError(f"{where}: instance pin without {self.delimiter} in {line!r}")
        inst = self.resolve(parts[0])
        pin = canonical(parts[1])
        return Conn(f"{inst}/{pin}", direction, load, inst, pin, node)

    def close(self):
        self._data.close()


class _NodeNames(Sequence):
    """Node names resolved on demand; parsing never needs them."""

    def __init__(self, spef, tokens, net_token, net_name):
        self._spef = spef
        self._tokens = tokens
        self._net_token = net_token
        self._net_name = net_name
        self._names = None

    def _resolve(self):
        if self._names is None:
            self._names = [self._spef._node_name(t, self._net_token, self._net_name)
                           for t in self._tokens]
        return self._names

    def __getitem__(self, index):
        return self._resolve()[index]

    def __len__(self):
        return len(self._tokens)


class _LazyNets(Mapping):
    def __init__(self, spef):
        self._spef = spef

    def __getitem__(self, name):
        return self._spef.parse(name)

    def __contains__(self, name):
        return name in self._spef

    def __iter__(self):
        return iter(self._spef._offsets)

    def __len__(self):
        return len(self._spef._offsets)


def read(path: str, nets: set[str] | None = None) -> Spef:
    """Index a SPEF file; with ``nets``, only those nets are kept."""
    return Spef(path, nets)
