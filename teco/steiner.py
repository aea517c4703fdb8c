import heapq
from typing import NamedTuple

import numpy as np

from teco.spef import pi_from_moments

ONE_STEINER_PINS = 10       # iterated 1-Steiner up to this many pins
EPSILON = 1e-9


class Tree(NamedTuple):
    points: list[tuple[float, float]]   # the pins first, then the Steiner points
    edges: list[tuple[int, int]]
    pins: int

    def length(self) -> float:
        return sum(_distance(self.points[a], self.points[b]) for a, b in self.edges)


def _distance(p, q):
    return abs(p[0] - q[0]) + abs(p[1] - q[1])


# SPANNING TREES

def _mst_edges(points):
    if len(points) <= 40:
        return _mst_edges_small(points)
    count = len(points)
    xs = np.array([p[0] for p in points], dtype=float)
    ys = np.array([p[1] for p in points], dtype=float)
    best = np.abs(xs - xs[0]) + np.abs(ys - ys[0])
    link = np.zeros(count, dtype=int)
    used = np.zeros(count, dtype=bool)
    used[0] = True
    best[0] = np.inf
    edges = []
    for _ in range(count - 1):
        node = int(np.argmin(best))
        edges.append((int(link[node]), node))
        used[node] = True
        distance = np.abs(xs - xs[node]) + np.abs(ys - ys[node])
        closer = distance < best
        best = np.where(closer, distance, best)
        link = np.where(closer, node, link)
        best[used] = np.inf
    return edges


def _mst_edges_small(points):
    count = len(points)
    if count < 2:
        return []
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    x0, y0 = xs[0], ys[0]
    left = list(range(1, count))
    best = [abs(xs[i] - x0) + abs(ys[i] - y0) for i in left]
    link = [0] * len(left)
    edges = []
    while left:
        position = min(range(len(left)), key=best.__getitem__)
        node = left.pop(position)
        edges.append((link.pop(position), node))
        best.pop(position)
        x, y = xs[node], ys[node]
        for index, other in enumerate(left):
            distance = abs(xs[other] - x) + abs(ys[other] - y)
            if distance < best[index]:
                best[index] = distance
                link[index] = node
    return edges


def _mst_cost(points):
    return sum(_distance(points[a], points[b]) for a, b in _mst_edges(points))


def _mst_cost_batch(base, candidates):
    """MST length of base plus each candidate point, all candidates at once."""
    total_points = len(base) + 1
    rows = len(candidates)
    coords = np.empty((rows, total_points, 2))
    coords[:, :-1] = base
    coords[:, -1] = candidates
    distance = (np.abs(coords[:, :, None, 0] - coords[:, None, :, 0])
                + np.abs(coords[:, :, None, 1] - coords[:, None, :, 1]))
    index = np.arange(rows)
    penalty = np.zeros((rows, total_points))
    penalty[:, 0] = np.inf
    best = distance[:, 0, :] + penalty
    total = np.zeros(rows)
    for _ in range(total_points - 1):
        node = best.argmin(axis=1)
        total += best[index, node]
        penalty[index, node] = np.inf
        np.minimum(best, distance[index, node, :], out=best)
        best += penalty
    return total


# STEINER TREES

def rsmt(points: list[tuple[float, float]]) -> Tree:
    """Rectilinear Steiner minimal tree heuristic, deterministic for a given pin order.

    Up to ten pins the tree is the iterated 1-Steiner tree on the Hanan grid;
    larger nets take the spanning tree with greedy Steiner merging of adjacent
    edges.
    """
    pins = [(float(x), float(y)) for x, y in points]
    if len(pins) <= 2:
        return Tree(pins, [(0, 1)] if len(pins) == 2 else [], len(pins))
    if len(pins) == 3:
        return _three_pins(pins)
    if len(pins) <= ONE_STEINER_PINS:
        return _one_steiner(pins)
    return _steinerize(pins)


def _three_pins(pins):
    """Exact: every pin joins the median point."""
    centre = (sorted(p[0] for p in pins)[1], sorted(p[1] for p in pins)[1])
    if centre in pins:
        hub = pins.index(centre)
        return Tree(pins, [(hub, other) for other in range(3) if other != hub], 3)
    return Tree(pins + [centre], [(3, 0), (3, 1), (3, 2)], 3)


def _one_steiner(pins):
    xs = sorted({p[0] for p in pins})
    ys = sorted({p[1] for p in pins})
    hanan = [(x, y) for x in xs for y in ys]
    steiner: list[tuple[float, float]] = []
    edges = _mst_edges(pins)
    cost = _edges_cost(pins, edges)
    for _ in range(4 * len(pins)):
        taken = set(pins) | set(steiner)
        candidates = [h for h in hanan if h not in taken]
        if not candidates:
            break
        costs = _mst_cost_batch(np.array(pins + steiner), np.array(candidates))
        best = int(np.argmin(costs))
        if costs[best] >= cost - EPSILON * max(1.0, cost):
            break
        steiner, edges = _prune(pins, steiner + [candidates[best]])
        cost = _edges_cost(pins + steiner, edges)
    return Tree(pins + steiner, edges, len(pins))


def _edges_cost(points, edges):
    return sum(_distance(points[a], points[b]) for a, b in edges)


def _prune(pins, steiner):
    """Drop Steiner points of degree two or less; the tree never grows by it."""
    while True:
        points = pins + steiner
        edges = _mst_edges(points)
        degree = [0] * len(points)
        for a, b in edges:
            degree[a] += 1
            degree[b] += 1
        kept = [s for index, s in enumerate(steiner) if degree[len(pins) + index] > 2]
        if len(kept) == len(steiner):
            return steiner, edges
        steiner = kept


def _steinerize(pins):
    points = list(pins)
    adjacency: list[set[int]] = [set() for _ in points]
    for a, b in _mst_edges(points):
        adjacency[a].add(b)
        adjacency[b].add(a)

    def median(v, a, b):
        p, q, r = points[v], points[a], points[b]
        return (sorted((p[0], q[0], r[0]))[1], sorted((p[1], q[1], r[1]))[1])

    def gain(v, a, b):
        p, q, r = points[v], points[a], points[b]
        span = (max(p[0], q[0], r[0]) - min(p[0], q[0], r[0])
                + max(p[1], q[1], r[1]) - min(p[1], q[1], r[1]))
        return _distance(p, q) + _distance(p, r) - span

    heap: list[tuple[float, int, int, int]] = []

    def offer(v):
        neighbours = sorted(adjacency[v])
        for i, a in enumerate(neighbours):
            for b in neighbours[i + 1:]:
                saving = gain(v, a, b)
                if saving > EPSILON:
                    heapq.heappush(heap, (-saving, v, a, b))

    for v in range(len(points)):
        offer(v)

    while heap:
        _, v, a, b = heapq.heappop(heap)
        if a not in adjacency[v] or b not in adjacency[v]:
            continue
        place = median(v, a, b)
        adjacency[v].discard(a)
        adjacency[v].discard(b)
        adjacency[a].discard(v)
        adjacency[b].discard(v)
        # Median on a neighbour: reconnect through it instead of adding a point
        if place == points[a] or place == points[b]:
            near, far = (a, b) if place == points[a] else (b, a)
            pairs = [(v, near), (near, far)]
            touched = (v, near, far)
        else:
            points.append(place)
            adjacency.append(set())
            s = len(points) - 1
            pairs = [(v, s), (s, a), (s, b)]
            touched = (v, a, b, s)
        for p, q in pairs:
            adjacency[p].add(q)
            adjacency[q].add(p)
        for node in touched:
            offer(node)

    edges = sorted((min(a, b), max(a, b)) for a in range(len(points)) for b in adjacency[a] if a < b)
    return Tree(points, edges, len(pins))


def tree_length(points: list[tuple[float, float]]) -> float:
    return rsmt(points).length()


# RC ON A TREE

class TreeRC(NamedTuple):
    pi: tuple[float, float, float]
    elmore: dict[int, float]        # pin index -> ps
    wire_cap: float
    length: float


def _rooted(tree, driver):
    adjacency: list[list[int]] = [[] for _ in tree.points]
    for a, b in tree.edges:
        adjacency[a].append(b)
        adjacency[b].append(a)
    parent = [-1] * len(tree.points)
    order = [driver]
    seen = [False] * len(tree.points)
    seen[driver] = True
    for node in order:
        for other in adjacency[node]:
            if not seen[other]:
                seen[other] = True
                parent[other] = node
                order.append(other)
    return parent, order


def tree_rc(tree: Tree, driver: int, r_per_um: float, c_per_um: float,
            pin_caps) -> TreeRC:
    """Pi model and Elmore delays of a tree of distributed wires.

    Each edge is a uniform RC line of its rectilinear length, so its own
    capacitance enters the moments exactly rather than lumped at its ends.
    """
    count = len(tree.points)
    cap = [0.0] * count
    for index in range(tree.pins):
        cap[index] = float(pin_caps[index])
    parent, order = _rooted(tree, driver)
    length = [0.0] * count
    for node in order[1:]:
        length[node] = _distance(tree.points[node], tree.points[parent[node]])

    y1 = cap[:]
    y2 = [0.0] * count
    y3 = [0.0] * count
    for node in reversed(order[1:]):
        up = parent[node]
        resistance = r_per_um * length[node]
        wire = c_per_um * length[node]
        a1, a2, a3 = y1[node], y2[node], y3[node]
        y1[up] += a1 + wire
        y2[up] += a2 - resistance * wire * wire / 3.0 - resistance * a1 * (a1 + wire)
        y3[up] += (a3 + 2.0 * resistance ** 2 * wire ** 3 / 15.0
                   - a1 * resistance * (a2 - resistance * wire * wire / 3.0)
                   + (a1 + wire) * (a1 * a1 * resistance ** 2 - a2 * resistance
                                    + a1 * resistance ** 2 * wire / 3.0))

    delay = [0.0] * count
    for node in order[1:]:
        wire = c_per_um * length[node]
        delay[node] = delay[parent[node]] + r_per_um * length[node] * (wire / 2.0 + y1[node])
    elmore = {index: delay[index] for index in range(tree.pins) if index != driver}
    total_length = sum(length)
    return TreeRC(pi_from_moments(y1[driver], y2[driver], y3[driver]), elmore,
                  c_per_um * total_length, total_length)


def elmore_terms(tree: Tree, driver: int, pin_caps) -> dict[int, tuple[float, float]]:
    """Per load (A, B) with Elmore delay = r * (c * A + B), for a linear fit of r."""
    count = len(tree.points)
    parent, order = _rooted(tree, driver)
    length = [0.0] * count
    for node in order[1:]:
        length[node] = _distance(tree.points[node], tree.points[parent[node]])
    wire_below = [0.0] * count
    pins_below = [0.0] * count
    for index in range(tree.pins):
        pins_below[index] = float(pin_caps[index])
    for node in reversed(order[1:]):
        up = parent[node]
        wire_below[up] += wire_below[node] + length[node]
        pins_below[up] += pins_below[node]
    term_a = [0.0] * count
    term_b = [0.0] * count
    for node in order[1:]:
        up = parent[node]
        term_a[node] = term_a[up] + length[node] * (length[node] / 2.0 + wire_below[node])
        term_b[node] = term_b[up] + length[node] * pins_below[node]
    return {index: (term_a[index], term_b[index]) for index in range(tree.pins) if index != driver}


def elmore_on_tree(points, driver_index, r_per_um, c_per_um, pin_caps) -> dict[int, float]:
    return tree_rc(rsmt(points), driver_index, r_per_um, c_per_um, pin_caps).elmore
