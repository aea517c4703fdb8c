import itertools
import random

import pytest

from teco.spef import Conn, SpefNet
from teco.steiner import (Tree, _mst_cost, elmore_on_tree, elmore_terms, rsmt, tree_length,
                          tree_rc)


def half_perimeter(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def spans(tree):
    """The edges form one tree over every point."""
    if len(tree.edges) != len(tree.points) - 1:
        return False
    reach = {0}
    changed = True
    while changed:
        changed = False
        for a, b in tree.edges:
            if (a in reach) != (b in reach):
                reach |= {a, b}
                changed = True
    return len(reach) == len(tree.points)


def optimum(points):
    """Exact RSMT length by trying Hanan-grid Steiner sets of up to n - 2 points."""
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    hanan = [(x, y) for x in xs for y in ys if (x, y) not in set(points)]
    best = _mst_cost(points)
    for size in range(1, len(points) - 1):
        for extra in itertools.combinations(hanan, size):
            best = min(best, _mst_cost(list(points) + list(extra)))
    return best


# TREES

def test_two_and_three_pins():
    assert tree_length([(0, 0), (3, 4)]) == pytest.approx(7.0)
    tree = rsmt([(0, 0), (10, 2), (4, 9)])
    assert tree.length() == pytest.approx(half_perimeter(tree.points[:3]))
    assert tree.points[3:] == [(4.0, 2.0)]
    assert spans(tree)


def test_cross_needs_its_centre():
    tree = rsmt([(0, 1), (2, 1), (1, 0), (1, 2)])
    assert tree.length() == pytest.approx(4.0)
    assert (1.0, 1.0) in tree.points


def test_duplicate_pins():
    tree = rsmt([(5, 5), (5, 5), (9, 5), (5, 5)])
    assert tree.length() == pytest.approx(4.0)
    assert spans(tree)


@pytest.mark.parametrize("pins", [4, 5])
def test_small_nets_are_near_optimal(pins):
    rng = random.Random(pins)
    ratios = []
    for _ in range(25):
        points = [(rng.randint(0, 20), rng.randint(0, 20)) for _ in range(pins)]
        ratios.append(rsmt(points).length() / optimum(points))
    assert min(ratios) >= 1.0 - 1e-9
    assert sum(ratios) / len(ratios) < 1.01
    assert max(ratios) < 1.05


@pytest.mark.parametrize("pins", [3, 4, 7, 10, 11, 25, 60, 400])
def test_bounds_spanning_and_determinism(pins):
    rng = random.Random(100 + pins)
    for _ in range(5 if pins < 100 else 1):
        points = [(rng.uniform(0, 80), rng.uniform(0, 40)) for _ in range(pins)]
        tree = rsmt(points)
        assert tree.pins == pins and tree.points[:pins] == points
        assert spans(tree)
        assert half_perimeter(points) - 1e-9 <= tree.length() <= _mst_cost(points) + 1e-9
        assert rsmt(points) == tree


def test_one_steiner_points_are_branches():
    rng = random.Random(5)
    for _ in range(20):
        points = [(rng.randint(0, 30), rng.randint(0, 30)) for _ in range(8)]
        tree = rsmt(points)
        degree = [0] * len(tree.points)
        for a, b in tree.edges:
            degree[a] += 1
            degree[b] += 1
        assert all(d >= 3 for d in degree[tree.pins:])


def test_large_net_saves_wire_over_spanning_tree():
    rng = random.Random(11)
    points = [(rng.uniform(0, 200), rng.uniform(0, 200)) for _ in range(300)]
    assert tree_length(points) < 0.95 * _mst_cost(points)


# RC ON TREES

def test_elmore_two_pins():
    # 10 um, 0.1 kohm/um, 0.2 fF/um, 3 fF at the load: 1 * (2 / 2 + 3)
    assert elmore_on_tree([(0, 0), (10, 0)], 0, 0.1, 0.2, [0.0, 3.0]) == {
        1: pytest.approx(4.0)}


def test_elmore_three_pins_hand():
    points = [(0, 0), (10, 0), (10, 10)]
    r, c = 0.1, 0.2
    elmore = elmore_on_tree(points, 0, r, c, [0.5, 1.0, 2.0])
    first = r * 10 * (c * 10 / 2 + c * 10 + 1.0 + 2.0)
    assert elmore[1] == pytest.approx(first)
    assert elmore[2] == pytest.approx(first + r * 10 * (c * 10 / 2 + 2.0))
    assert 0 not in elmore

    # Driven from the far corner the trunk carries the other two pins
    elmore = elmore_on_tree(points, 2, r, c, [0.5, 1.0, 2.0])
    trunk = r * 10 * (c * 10 / 2 + c * 10 + 1.0 + 0.5)
    assert elmore[1] == pytest.approx(trunk)
    assert elmore[0] == pytest.approx(trunk + r * 10 * (c * 10 / 2 + 0.5))


def test_terms_match_elmore():
    rng = random.Random(2)
    points = [(rng.uniform(0, 30), rng.uniform(0, 30)) for _ in range(7)]
    caps = [rng.uniform(0.2, 2.0) for _ in points]
    tree = rsmt(points)
    elmore = tree_rc(tree, 3, 0.03, 0.17, caps).elmore
    for index, (term_a, term_b) in elmore_terms(tree, 3, caps).items():
        assert 0.03 * (0.17 * term_a + term_b) == pytest.approx(elmore[index])


def test_distributed_wire_pi():
    # A bare uniform line: C/6 near, 12R/25, 5C/6 far
    tree = Tree([(0.0, 0.0), (100.0, 0.0)], [(0, 1)], 2)
    result = tree_rc(tree, 0, 0.03, 0.2, [0.0, 0.0])
    resistance, capacitance = 3.0, 20.0
    assert result.pi == pytest.approx((capacitance / 6, 12 * resistance / 25,
                                       5 * capacitance / 6))
    assert result.wire_cap == pytest.approx(capacitance)
    assert result.length == pytest.approx(100.0)


def test_distributed_wire_matches_fine_ladder():
    """The exact line moments against a 2000-segment SPEF-style ladder."""
    resistance, capacitance, load, segments = 2.0, 3.0, 1.5, 2000
    tree = Tree([(0.0, 0.0), (0.0, 10.0)], [(0, 1)], 2)
    line = tree_rc(tree, 0, resistance / 10, capacitance / 10, [0.25, load])

    tokens = ["d:Y"] + [f"w:{i}" for i in range(1, segments)] + ["l:A"]
    caps = ([capacitance / segments / 2] + [capacitance / segments] * (segments - 1)
            + [capacitance / segments / 2])
    resistors = [(i, i + 1, resistance / segments) for i in range(segments)]
    conns = [Conn("d/Y", "O", 0.0, "d", "Y", 0), Conn("l/A", "I", 0.0, "l", "A", segments)]
    ladder = SpefNet("w", capacitance, conns, tokens, caps, resistors).reduce(
        {"d/Y": 0.25, "l/A": load})

    assert line.pi == pytest.approx(ladder.pi, rel=1e-4)
    assert line.elmore[1] == pytest.approx(ladder.elmore["l/A"], rel=1e-4)
    assert sum(line.pi[::2]) == pytest.approx(capacitance + load + 0.25)
