import os
import random
import subprocess
import sys
import textwrap
from pathlib import Path

import pytest

from spec_dump import ROW_HEIGHT, SITE, DumpBuilder
from spec_legal import audit, start_cells

from teco.placement import Legalization, Move, Placement

CAP = 20 * SITE
MIRRORED_ABOUT_Y = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}
REPOSITORY = Path(__file__).resolve().parents[2]


# HELPERS
def load(builder, **options):
    return Placement.from_dump(builder.build(), **options)


def insert(placement, name, sites, x, y):
    placement.begin()
    legalization = placement.place_insert(name, sites * SITE, x, y)
    if legalization is None:
        placement.rollback()
        return None
    placement.apply(name, legalization, sites * SITE)
    placement.commit()
    return legalization


def resize(placement, name, sites):
    placement.begin()
    legalization = placement.place_resize(name, sites * SITE)
    if legalization is None:
        placement.rollback()
        return None
    placement.apply(name, legalization, sites * SITE)
    placement.commit()
    return legalization


def moved_to(legalization):
    return {move.inst: move.x for move in legalization.moves}


def nonempty(segments):
    return sorted((x0, x1) for x0, x1 in segments if x1 > x0)


def exists(placement, name):
    try:
        return placement.location(name) is not None
    except KeyError:
        return False


def snapshot(placement, names):
    return {name: tuple(placement.location(name)) for name in names}


def row_orients(orient):
    """A row's orientation and its mirror about the y axis."""
    return {orient, MIRRORED_ABOUT_Y[orient]}


def check_legalization(placement, builder, legalization, width):
    """Every result lands on the site grid in a row, in that row's orientation or its mirror."""
    rows = {row["y"]: row for row in builder.rows}
    assert legalization.y in rows
    row = rows[legalization.y]
    assert (legalization.x - row["x"]) % SITE == 0
    assert legalization.orient in row_orients(row["orient"])
    assert row["x"] <= legalization.x <= row["x"] + row["sites"] * SITE - width
    moved = 0
    for move in legalization.moves:
        assert move.y in rows, move
        assert (move.x - rows[move.y]["x"]) % SITE == 0, move
        assert move.orient in row_orients(rows[move.y]["orient"]), move
        x, y, _ = placement.location(move.inst)
        moved += abs(move.x - x) + abs(move.y - y)
    assert legalization.displacement == moved


# FRESH MODEL
def test_fresh_model_matches_dump_and_checks_clean():
    builder = DumpBuilder(rows=2, sites=100)
    builder.tap("tap_0", 0)
    names = builder.pack("cell", 1, 40)
    builder.cell("flop", 40, 6, flags=("sink",))
    placement = load(builder)

    assert placement.check() == []
    for name in names + ["flop", "tap_0"]:
        assert tuple(placement.location(name)) == tuple(placement.start_location(name))
    assert tuple(placement.location("cell_2")) == (builder.x(9), builder.y(0), "R0")
    assert placement.movable("cell_2")
    assert not placement.movable("flop")


# SEGMENTS
def test_rows_cut_at_macro_with_its_halo():
    builder = DumpBuilder(rows=4, sites=200)
    builder.macro("sram_0", builder.x(80), builder.y(1), 40 * SITE, 2 * ROW_HEIGHT,
                  [5 * SITE, ROW_HEIGHT, 6 * SITE, 0])
    placement = load(builder)

    cut = [(builder.x(0), builder.x(75)), (builder.x(126), builder.row_end())]
    for row in (0, 1, 2):
        assert nonempty(placement.segments_of_row(row)) == cut, row
    # Row 3 starts exactly at the macro's top edge, so it is not cut
    assert nonempty(placement.segments_of_row(3)) == [(builder.x(0), builder.row_end())]


def test_off_grid_halo_never_entered():
    builder = DumpBuilder(rows=1, sites=200)
    macro_x = builder.x(80)
    macro_end = builder.x(120)
    halo = [5 * SITE + 10, 0, 6 * SITE + 10, 0]
    builder.macro("sram_0", macro_x, builder.y(0), 40 * SITE, ROW_HEIGHT, halo)
    placement = load(builder)

    (left_x0, left_x1), (right_x0, right_x1) = nonempty(placement.segments_of_row(0))
    assert macro_x - halo[0] - SITE < left_x1 <= macro_x - halo[0]
    assert macro_end + halo[2] <= right_x0 < macro_end + halo[2] + SITE

    legalization = placement.place_insert("hold_0", 4 * SITE, builder.x(73), builder.y(0))
    assert legalization is not None
    check_legalization(placement, builder, legalization, 4 * SITE)
    assert legalization.x == builder.x(70)
    assert legalization.moves == []


def sram_gap_builder():
    builder = DumpBuilder(rows=3, sites=200)
    builder.macro("sram_0", builder.x(40), builder.y(0), 40 * SITE, 3 * ROW_HEIGHT,
                  [2 * SITE, 0, 2 * SITE, 0])
    builder.macro("sram_1", builder.x(88), builder.y(0), 42 * SITE, 3 * ROW_HEIGHT,
                  [0, 0, 2 * SITE, 0])
    return builder


def test_short_segment_between_sram_halos():
    builder = sram_gap_builder()
    placement = load(builder)

    expected = [(builder.x(0), builder.x(38)), (builder.x(82), builder.x(88)),
                (builder.x(132), builder.row_end())]
    for row in range(3):
        assert nonempty(placement.segments_of_row(row)) == expected

    small = placement.place_insert("hold_0", 4 * SITE, builder.x(83), builder.y(1))
    assert small is not None
    check_legalization(placement, builder, small, 4 * SITE)
    assert (small.x, small.y, small.moves) == (builder.x(83), builder.y(1), [])


def test_cell_wider_than_short_segment_goes_elsewhere():
    builder = sram_gap_builder()
    placement = load(builder)

    wide = placement.place_insert("hold_0", 8 * SITE, builder.x(83), builder.y(1))
    assert wide is not None
    check_legalization(placement, builder, wide, 8 * SITE)
    assert wide.x + 8 * SITE <= builder.x(38) or wide.x >= builder.x(132)

    placement.begin()
    placement.apply("hold_0", wide, 8 * SITE)
    placement.commit()
    assert placement.check() == []


def test_cell_is_never_pushed_out_of_its_short_segment():
    builder = sram_gap_builder()
    builder.cell("gap_cell", 82, 4, row=1)
    placement = load(builder)

    legalization = placement.place_insert("hold_0", 3 * SITE, builder.x(85), builder.y(1))
    assert legalization is not None
    check_legalization(placement, builder, legalization, 3 * SITE)
    assert "gap_cell" not in moved_to(legalization)
    # The same gap one row up or down is the nearest free room
    assert legalization.y in (builder.y(0), builder.y(2))
    assert legalization.x == builder.x(85)


def test_hard_blockage_cuts_and_soft_blockage_is_ignored():
    builder = DumpBuilder(rows=2, sites=200)
    builder.blockage([builder.x(50), builder.y(0), builder.x(60), builder.y(0) + ROW_HEIGHT])
    builder.blockage([builder.x(100), builder.y(0), builder.x(110), builder.y(1) + ROW_HEIGHT],
                     soft=True)
    placement = load(builder)

    assert nonempty(placement.segments_of_row(0)) == [
        (builder.x(0), builder.x(50)), (builder.x(60), builder.row_end())]
    assert nonempty(placement.segments_of_row(1)) == [(builder.x(0), builder.row_end())]

    soft = placement.place_insert("hold_0", 4 * SITE, builder.x(102), builder.y(0))
    assert (soft.x, soft.y, soft.moves) == (builder.x(102), builder.y(0), [])

    hard = placement.place_insert("hold_1", 4 * SITE, builder.x(52), builder.y(0))
    assert hard is not None
    check_legalization(placement, builder, hard, 4 * SITE)
    inside = hard.y == builder.y(0) and hard.x < builder.x(60) and builder.x(50) < hard.x + 4 * SITE
    assert not inside


def test_region_edges_cut_rows():
    builder = DumpBuilder(rows=2, sites=200)
    builder.region("fence_0", [[builder.x(30), builder.y(0), builder.x(70), builder.y(0) + ROW_HEIGHT]])
    placement = load(builder)

    assert nonempty(placement.segments_of_row(0)) == [
        (builder.x(0), builder.x(30)), (builder.x(30), builder.x(70)),
        (builder.x(70), builder.row_end())]
    assert nonempty(placement.segments_of_row(1)) == [(builder.x(0), builder.row_end())]


# IMMOVABLE CELLS
def add_fixed_tap(builder):
    builder.tap("blocker", 24)
    return 1, {}


def add_clock_buffer(builder):
    builder.cell("blocker", 24, 4, flags=("clock",), master="BUFx4_ASAP7_75t_R")
    return 4, {}


def add_clock_gate(builder):
    builder.cell("blocker", 24, 4, flags=("clock",), master="ICGx1_ASAP7_75t_R")
    return 4, {}


def add_register(builder):
    builder.cell("blocker", 24, 4, flags=("sink",), master="DFFHQNx1_ASAP7_75t_R")
    return 4, {}


def add_dont_touch_cell(builder):
    builder.cell("blocker", 24, 4, flags=("dont_touch",))
    return 4, {}


def add_cell_on_dont_touch_net(builder):
    builder.cell("blocker", 24, 4)
    builder.cell("far_load", 50, 4)
    builder.connect("keep_net", "blocker", "Y", flags=("dont_touch",))
    builder.connect("keep_net", "far_load", "A")
    return 4, {}


def add_fixed_logic(builder):
    builder.cell("blocker", 24, 4, status="FIXED")
    return 4, {}


def add_multi_row(builder):
    builder.cell("blocker", 24, 4, rows=2, master="DFFHQNx2_2ROW")
    return 4, {}


def add_extra(builder):
    builder.cell("blocker", 24, 4)
    return 4, {"extra_immovable": frozenset({"blocker"})}


IMMOVABLE = {
    "fixed_tap": add_fixed_tap,
    "clock_buffer": add_clock_buffer,
    "clock_gate": add_clock_gate,
    "register": add_register,
    "dont_touch_cell": add_dont_touch_cell,
    "cell_on_dont_touch_net": add_cell_on_dont_touch_net,
    "fixed_logic": add_fixed_logic,
    "multi_row": add_multi_row,
    "extra_immovable": add_extra,
}


@pytest.mark.parametrize("kind", sorted(IMMOVABLE))
def test_immovable_cell_cuts_segment_and_stays(kind):
    builder = DumpBuilder(rows=2, sites=60)
    builder.cell("left_cell", 20, 4)
    width, options = IMMOVABLE[kind](builder)
    builder.cell("right_cell", 24 + width, 4)
    dump = builder.build()
    placement = Placement.from_dump(dump, **options)

    assert not placement.movable("blocker")
    assert placement.movable("left_cell")
    assert placement.movable("right_cell")
    if kind == "cell_on_dont_touch_net":
        assert not placement.movable("far_load")

    rows = (0, 1) if kind == "multi_row" else (0,)
    for row in rows:
        segments = nonempty(placement.segments_of_row(row))
        assert any(x1 == builder.x(24) for _, x1 in segments), segments
        assert any(x0 == builder.x(24 + width) for x0, _ in segments), segments
        assert not any(x0 < builder.x(24 + width) and builder.x(24) < x1 for x0, x1 in segments)

    start = tuple(placement.location("blocker"))
    legalization = placement.place_insert("hold_0", 4 * SITE, builder.x(24), builder.y(0))
    assert legalization is not None
    check_legalization(placement, builder, legalization, 4 * SITE)
    assert "blocker" not in moved_to(legalization)
    placement.begin()
    placement.apply("hold_0", legalization, 4 * SITE)
    placement.commit()
    assert tuple(placement.location("blocker")) == start
    assert placement.check() == []
    cells = start_cells(dump)
    cells["hold_0"] = (4 * SITE, ROW_HEIGHT)
    assert audit(placement, dump, cells) == []


def test_resize_never_moves_an_immovable_neighbor():
    builder = DumpBuilder(rows=1, sites=60)
    builder.tap("tap_0", 0)
    builder.cell("flop", 10, 6, flags=("sink",))
    builder.cell("gate", 16, 4)
    builder.cell("clock_buffer", 20, 4, flags=("clock",))
    placement = load(builder)

    # Wedged between a register and a clock buffer, the gate cannot grow in place
    legalization = placement.place_resize("gate", 6 * SITE)
    if legalization is not None:
        check_legalization(placement, builder, legalization, 6 * SITE)
        assert not {"flop", "clock_buffer"} & set(moved_to(legalization))
        assert legalization.x >= builder.x(24) or legalization.x + 6 * SITE <= builder.x(10)
        placement.begin()
        placement.apply("gate", legalization, 6 * SITE)
        placement.commit()
    assert placement.location("flop") == (builder.x(10), builder.y(0), "R0")
    assert placement.location("clock_buffer") == (builder.x(20), builder.y(0), "R0")
    assert placement.check() == []


# FILL AND DECAP
def test_fill_and_decap_are_free_space():
    builder = DumpBuilder(rows=1, sites=60)
    builder.tap("tap_0", 0)
    for site in range(1, 12):
        builder.filler(f"fill_{site}", site)
    builder.cell("gate_0", 12, 4)
    builder.filler("decap_0", 16, 4, decap=True)
    builder.filler("decap_1", 20, 4, decap=True)
    builder.cell("gate_1", 24, 4)
    for site in range(28, 60):
        builder.filler(f"fill_{site}", site)
    dump = builder.build()
    placement = Placement.from_dump(dump)

    assert nonempty(placement.segments_of_row(0)) == [(builder.x(1), builder.row_end())]
    assert placement.check() == []

    legalization = placement.place_insert("hold_0", 8 * SITE, builder.x(16), builder.y(0))
    assert (legalization.x, legalization.moves, legalization.displacement) == (builder.x(16), [], 0)
    placement.begin()
    placement.apply("hold_0", legalization, 8 * SITE)
    placement.commit()
    assert placement.check() == []

    legalization = placement.place_insert("hold_1", 3 * SITE, builder.x(5), builder.y(0))
    assert (legalization.x, legalization.moves) == (builder.x(5), [])


# FULL SEGMENTS AND THE SEARCH WINDOW
def full_rows(builder, rows):
    for row in rows:
        builder.tap(f"tap_left_{row}", 0, row)
        builder.pack(f"row{row}", 1, 41, 4, row)
        builder.tap(f"tap_right_{row}", 41, row)


def test_full_segment_alone_returns_none():
    builder = DumpBuilder(rows=1, sites=42)
    full_rows(builder, [0])
    placement = load(builder)
    before = snapshot(placement, [f"row0_{index}" for index in range(10)])

    assert placement.place_insert("hold_0", 2 * SITE, builder.x(20), builder.y(0)) is None
    assert placement.place_resize("row0_4", 5 * SITE) is None
    assert snapshot(placement, before) == before
    assert placement.check() == []


def test_full_segment_sends_insert_to_next_row():
    builder = DumpBuilder(rows=2, sites=42)
    full_rows(builder, [0])
    placement = load(builder)

    legalization = placement.place_insert("hold_0", 2 * SITE, builder.x(20), builder.y(0))
    assert legalization is not None
    check_legalization(placement, builder, legalization, 2 * SITE)
    assert (legalization.x, legalization.y, legalization.orient) == (builder.x(20), builder.y(1), "MX")
    assert legalization.moves == []


def test_nearest_row_with_room_is_taken():
    builder = DumpBuilder(rows=5, sites=42)
    full_rows(builder, [2])
    placement = load(builder)

    legalization = placement.place_insert("hold_0", 2 * SITE, builder.x(20), builder.y(2))
    assert legalization.y in (builder.y(1), builder.y(3))

    builder = DumpBuilder(rows=5, sites=42)
    full_rows(builder, [0, 1])
    placement = load(builder)
    legalization = placement.place_insert("hold_0", 2 * SITE, builder.x(20), builder.y(0))
    assert legalization.y == builder.y(2)


def test_rows_beyond_window_are_not_used():
    builder = DumpBuilder(rows=5, sites=42)
    full_rows(builder, [0, 1, 2, 3])

    narrow = load(builder, window_rows=3)
    assert narrow.place_insert("hold_0", 2 * SITE, builder.x(20), builder.y(0)) is None

    wide = load(builder, window_rows=5)
    legalization = wide.place_insert("hold_0", 2 * SITE, builder.x(20), builder.y(0))
    assert legalization is not None and legalization.y == builder.y(4)


def test_segments_beyond_20um_along_the_row_are_not_used():
    far = DumpBuilder(rows=1, sites=600)
    full_rows(far, [0])
    # Free room starts 422 sites (22.8 um) from the ideal point
    far.blockage([far.x(42), far.y(0), far.x(442), far.y(0) + ROW_HEIGHT])
    assert load(far).place_insert("hold_0", 2 * SITE, far.x(20), far.y(0)) is None

    near = DumpBuilder(rows=1, sites=600)
    full_rows(near, [0])
    near.blockage([near.x(42), near.y(0), near.x(100), near.y(0) + ROW_HEIGHT])
    placement = load(near)
    legalization = placement.place_insert("hold_0", 2 * SITE, near.x(20), near.y(0))
    assert legalization is not None
    check_legalization(placement, near, legalization, 2 * SITE)
    assert (legalization.x, legalization.moves) == (near.x(100), [])

# PLACE COST
def test_free_space_a_few_sites_away_beats_a_costlier_push():
    builder = DumpBuilder(rows=1, sites=100)
    builder.tap("tap_0", 0)
    builder.pack("left", 1, 19, 6)
    builder.tap("tap_1", 19)
    for name, site in (("a", 20), ("b", 26), ("c", 32), ("d", 38)):
        builder.cell(name, site, 6)
    placement = load(builder)

    # A push at the target moves D 6 sites, and the clamped one costs 2 plus 4
    legalization = placement.place_insert("hold_0", 4 * SITE, builder.x(40), builder.y(0))
    check_legalization(placement, builder, legalization, 4 * SITE)
    assert (legalization.x, legalization.moves, legalization.displacement) == (builder.x(44), [], 0)

    # Cost 5 either way, and the tie goes to the lower neighbor displacement
    legalization = placement.place_insert("hold_0", 4 * SITE, builder.x(39), builder.y(0))
    assert (legalization.x, legalization.moves, legalization.displacement) == (builder.x(44), [], 0)

    # Free room 6 sites away loses to a 4-site push
    legalization = placement.place_insert("hold_0", 4 * SITE, builder.x(38), builder.y(0))
    assert legalization.x == builder.x(38)
    assert moved_to(legalization) == {"d": builder.x(42)}
    assert legalization.displacement == 4 * SITE



# PUSH CHAINS
def test_push_right_through_a_chain_until_free_space_absorbs_it():
    builder = DumpBuilder(rows=1, sites=100)
    builder.tap("tap_left", 0)
    builder.pack("left", 1, 9, 4)
    builder.tap("tap_0", 9)
    for name, site in (("a", 10), ("b", 16), ("c", 24), ("d", 30), ("e", 50)):
        builder.cell(name, site, 6)
    placement = load(builder)

    # Free room nearest the target is 26 sites away, so the 12-site push is cheaper
    legalization = placement.place_insert("hold_0", 4 * SITE, builder.x(10), builder.y(0))
    check_legalization(placement, builder, legalization, 4 * SITE)
    assert legalization.x == builder.x(10)
    assert moved_to(legalization) == {
        "a": builder.x(14), "b": builder.x(20), "c": builder.x(26), "d": builder.x(32)}
    assert legalization.displacement == 12 * SITE


def test_push_left_at_a_segment_end():
    builder = DumpBuilder(rows=1, sites=100)
    for name, site in (("a", 34), ("b", 40), ("c", 48), ("d", 54)):
        builder.cell(name, site, 6)
    builder.tap("tap_0", 60)
    builder.pack("right", 61, 100, 3)
    placement = load(builder)

    # Free room left of A is 26 sites away, and the segment beyond the tap is full
    legalization = placement.place_insert("hold_0", 4 * SITE, builder.x(56), builder.y(0))
    check_legalization(placement, builder, legalization, 4 * SITE)
    assert legalization.x == builder.x(56)
    assert moved_to(legalization) == {
        "d": builder.x(50), "c": builder.x(44), "b": builder.x(38), "a": builder.x(32)}
    assert legalization.displacement == 12 * SITE


def test_push_clamped_at_segment_end_takes_the_shortest_chain():
    builder = DumpBuilder(rows=1, sites=100)
    for name, site in (("a", 44), ("b", 48), ("c", 52)):
        builder.cell(name, site, 4)
    builder.tap("tap_0", 60)
    builder.pack("right", 61, 100, 3)
    placement = load(builder)

    # Clamped 2 sites left of the target with a 6-site push, cost 8, against free room 18 away
    legalization = placement.place_insert("hold_0", 6 * SITE, builder.x(56), builder.y(0))
    check_legalization(placement, builder, legalization, 6 * SITE)
    assert legalization.x == builder.x(54)
    assert moved_to(legalization) == {"a": builder.x(42), "b": builder.x(46), "c": builder.x(50)}
    assert legalization.displacement == 6 * SITE


def test_split_between_sides_has_least_total_displacement():
    builder = DumpBuilder(rows=1, sites=100)
    builder.tap("tap_0", 0)
    for name, site in (("a", 2), ("b", 8), ("c", 14), ("d", 20)):
        builder.cell(name, site, 6)
    placement = load(builder)

    # One site of room on the left: 1 + 3 sites beats 0 + 6 sites
    legalization = placement.place_insert("hold_0", 2 * SITE, builder.x(8), builder.y(0))
    check_legalization(placement, builder, legalization, 2 * SITE)
    assert legalization.x == builder.x(7)
    assert moved_to(legalization) == {
        "a": builder.x(1), "b": builder.x(9), "c": builder.x(15), "d": builder.x(21)}
    assert legalization.displacement == 4 * SITE


def test_split_tie_goes_nearer_the_target():
    builder = DumpBuilder(rows=1, sites=100)
    builder.tap("tap_0", 0)
    for name, site in (("a", 10), ("b", 16), ("c", 22), ("d", 28)):
        builder.cell(name, site, 6)
    placement = load(builder)

    legalization = placement.place_insert("hold_0", 2 * SITE, builder.x(22), builder.y(0))
    check_legalization(placement, builder, legalization, 2 * SITE)
    assert legalization.x == builder.x(22)
    assert moved_to(legalization) == {"c": builder.x(24), "d": builder.x(30)}
    assert legalization.displacement == 4 * SITE


def test_push_fails_when_neither_side_has_room():
    builder = DumpBuilder(rows=1, sites=27)
    builder.tap("tap_0", 0)
    builder.pack("cell", 1, 25, 4)
    builder.tap("tap_1", 26)
    placement = load(builder)
    assert placement.place_insert("hold_0", 2 * SITE, builder.x(9), builder.y(0)) is None
    assert placement.place_insert("hold_0", 1 * SITE, builder.x(9), builder.y(0)) is not None



# PUSH CHAINS WITH NO FREE ROOM ELSEWHERE NEARBY
def test_push_right_chain_in_a_segment_alone():
    builder = DumpBuilder(rows=1, sites=100)
    builder.tap("tap_0", 0)
    for name, site in (("a", 1), ("b", 7), ("c", 15), ("d", 21), ("e", 41)):
        builder.cell(name, site, 6)
    placement = load(builder)

    legalization = placement.place_insert("hold_0", 4 * SITE, builder.x(1), builder.y(0))
    check_legalization(placement, builder, legalization, 4 * SITE)
    assert legalization.x == builder.x(1)
    assert moved_to(legalization) == {
        "a": builder.x(5), "b": builder.x(11), "c": builder.x(17), "d": builder.x(23)}
    assert legalization.displacement == 12 * SITE


def test_push_left_chain_in_a_segment_alone():
    builder = DumpBuilder(rows=1, sites=61)
    for name, site in (("a", 34), ("b", 40), ("c", 48), ("d", 54)):
        builder.cell(name, site, 6)
    builder.tap("tap_0", 60)
    placement = load(builder)

    legalization = placement.place_insert("hold_0", 4 * SITE, builder.x(56), builder.y(0))
    check_legalization(placement, builder, legalization, 4 * SITE)
    assert legalization.x == builder.x(56)
    assert moved_to(legalization) == {
        "d": builder.x(50), "c": builder.x(44), "b": builder.x(38), "a": builder.x(32)}
    assert legalization.displacement == 12 * SITE


def test_push_clamped_at_the_end_of_a_segment_alone():
    builder = DumpBuilder(rows=1, sites=61)
    for name, site in (("a", 44), ("b", 48), ("c", 52)):
        builder.cell(name, site, 4)
    builder.tap("tap_0", 60)
    placement = load(builder)

    legalization = placement.place_insert("hold_0", 6 * SITE, builder.x(56), builder.y(0))
    check_legalization(placement, builder, legalization, 6 * SITE)
    assert legalization.x == builder.x(54)
    assert moved_to(legalization) == {"a": builder.x(42), "b": builder.x(46), "c": builder.x(50)}


def test_push_in_a_flipped_row_keeps_its_orientation():
    builder = DumpBuilder(rows=1, sites=100, row_x=1000, orients=("MX",))
    builder.tap("tap_0", 0)
    builder.cell("a", 1, 6)
    builder.cell("b", 7, 6)
    placement = load(builder)

    pushed = placement.place_insert("hold_0", 3 * SITE, builder.x(1) + 7, builder.y(0))
    check_legalization(placement, builder, pushed, 3 * SITE)
    assert pushed.orient == "MX"
    assert moved_to(pushed) == {"a": builder.x(4), "b": builder.x(10)}
    assert all(move.orient == "MX" and move.y == builder.y(0) for move in pushed.moves)


def test_cap_from_start_place_with_no_free_room_in_reach():
    # C leads a packed chain that ends 380 sites (20.5 um) to its right, past the window
    builder = DumpBuilder(rows=1, sites=500)
    builder.tap("tap_0", 0)
    builder.cell("c", 1, 10)
    chain = [builder.cell(f"chain_{index}", 11 + 10 * index, 10) for index in range(37)]
    placement = load(builder)
    start_x = placement.start_location("c")[0]

    for count in range(1, 5):
        legalization = insert(placement, f"hold_{count}", 5, placement.location("c")[0], builder.y(0))
        assert legalization is not None, count
        assert placement.location("c")[0] == start_x + 5 * count * SITE
        assert placement.location(chain[-1])[0] == builder.x(371) + 5 * count * SITE
    assert placement.check() == []

    for count in (5, 6):
        before = placement.location("c")
        assert insert(placement, f"hold_{count}", 5, before[0], builder.y(0)) is None, count
        assert placement.location("c") == before
    assert placement.location("c")[0] - start_x == CAP


# SEGMENT ENDS AND THE SITE GRID
@pytest.mark.parametrize("ideal_site, expected_site", [(98, 96), (120, 96), (-10, 0), (-1, 0)])
def test_ideal_point_past_a_row_end_is_clamped(ideal_site, expected_site):
    builder = DumpBuilder(rows=1, sites=100)
    placement = load(builder)
    legalization = placement.place_insert("hold_0", 4 * SITE, builder.x(ideal_site), builder.y(0))
    check_legalization(placement, builder, legalization, 4 * SITE)
    assert legalization.x == builder.x(expected_site)


def test_site_grid_follows_the_row_origin_and_row_orientation():
    builder = DumpBuilder(rows=2, sites=100, row_x=1000)
    builder.tap("tap_0", 0, row=0)
    builder.pack("low", 1, 25, 4, row=0)
    builder.tap("tap_1", 0, row=1)
    builder.cell("a", 1, 6, row=1)
    builder.cell("b", 7, 6, row=1, orient="R180")
    placement = load(builder)
    assert placement.check() == []

    ideal = builder.x(40) + 20
    free = placement.place_insert("hold_0", 3 * SITE, ideal, builder.y(0))
    check_legalization(placement, builder, free, 3 * SITE)
    assert (free.x - 1000) % SITE == 0
    assert (free.x, free.y, free.moves) == (builder.x(40), builder.y(0), [])
    assert free.orient in {"R0", "MY"}

    # A 6-site push in the MX row beats free room 12 sites along it or a row away
    pushed = placement.place_insert("hold_1", 3 * SITE, builder.x(1) + 7, builder.y(1))
    check_legalization(placement, builder, pushed, 3 * SITE)
    assert (pushed.x, pushed.y) == (builder.x(1), builder.y(1))
    assert pushed.orient in {"MX", "R180"}
    assert moved_to(pushed) == {"a": builder.x(4), "b": builder.x(10)}
    assert all(move.orient in {"MX", "R180"} for move in pushed.moves)
    assert all(move.y == builder.y(1) for move in pushed.moves)

    placement.begin()
    placement.apply("hold_1", pushed, 3 * SITE)
    placement.commit()
    assert placement.check() == []
    assert tuple(placement.location("hold_1")) == (pushed.x, builder.y(1), pushed.orient)
    assert placement.location("b")[2] in {"MX", "R180"}


# DISPLACEMENT CAP
def test_cap_limits_a_single_push():
    builder = DumpBuilder(rows=1, sites=100)
    builder.tap("tap_0", 0)
    builder.cell("c", 1, 10)

    # The 5-site push costs 5 and the free room right of C costs 10
    exact = load(builder, cap_sites=5)
    legalization = exact.place_insert("hold_0", 5 * SITE, builder.x(1), builder.y(0))
    assert legalization.x == builder.x(1)
    assert moved_to(legalization) == {"c": builder.x(6)}

    tight = load(builder, cap_sites=4)
    legalization = tight.place_insert("hold_0", 5 * SITE, builder.x(1), builder.y(0))
    check_legalization(tight, builder, legalization, 5 * SITE)
    assert (legalization.x, legalization.moves) == (builder.x(11), [])


def test_cap_counts_from_start_place_over_repeated_insertions():
    builder = DumpBuilder(rows=1, sites=60)
    builder.tap("tap_0", 0)
    builder.cell("c", 1, 10)
    builder.tap("tap_1", 41)
    builder.pack("right", 42, 60, 6)
    placement = load(builder)
    start_x = placement.start_location("c")[0]

    # Each hold cell goes in just left of C, where a 5-site push beats the free room 10 sites on
    for count in range(1, 5):
        target = placement.location("c")[0]
        legalization = insert(placement, f"hold_{count}", 5, target, builder.y(0))
        assert legalization is not None, count
        assert legalization.x == target, count
        assert placement.location("c")[0] == start_x + 5 * count * SITE
        assert placement.check() == []

    # C has 10 free sites to its right, but a cap per push would let it end 30 sites away
    for count, site in ((5, 31), (6, 36)):
        before = placement.location("c")
        legalization = insert(placement, f"hold_{count}", 5, before[0], builder.y(0))
        assert legalization is not None, count
        assert "c" not in moved_to(legalization), count
        assert legalization.x == builder.x(site), count
        assert placement.location("c") == before
        assert placement.check() == []
    assert placement.location("c")[0] - start_x == CAP
    assert placement.start_location("c")[0] == start_x


def test_cap_applies_to_every_cell_of_a_chain():
    builder = DumpBuilder(rows=1, sites=100)
    builder.tap("tap_0", 0)
    builder.cell("a", 1, 6)
    builder.cell("b", 7, 6)
    placement = load(builder, cap_sites=6)

    assert insert(placement, "hold_0", 4, builder.x(7), builder.y(0)).x == builder.x(7)
    assert placement.location("a")[0] == builder.x(1)
    assert placement.location("b")[0] == builder.x(11)

    # A would end 4 sites from its start but B 8, so the push (cost 12) loses to free room 16 away
    legalization = insert(placement, "hold_1", 4, builder.x(1), builder.y(0))
    assert (legalization.x, legalization.moves) == (builder.x(17), [])
    assert placement.location("a")[0] == builder.x(1)
    assert placement.location("b")[0] == builder.x(11)

    # Two sites leave B exactly at the cap
    legalization = insert(placement, "hold_2", 2, builder.x(1), builder.y(0))
    assert legalization.x == builder.x(1)
    assert placement.location("a")[0] == builder.x(3)
    assert placement.location("hold_0")[0] == builder.x(9)
    assert placement.location("b")[0] == builder.x(13)
    assert placement.check() == []


# UPSIZE
def test_upsize_grows_into_free_space_on_the_right():
    builder = DumpBuilder(rows=1, sites=60)
    builder.tap("tap_0", 3)
    builder.cell("b", 4, 6)
    builder.cell("a", 10, 6)
    placement = load(builder)

    legalization = placement.place_resize("a", 8 * SITE)
    check_legalization(placement, builder, legalization, 8 * SITE)
    assert (legalization.x, legalization.moves, legalization.displacement) == (builder.x(10), [], 0)


def test_upsize_grows_left_against_a_segment_end():
    builder = DumpBuilder(rows=1, sites=60)
    builder.tap("tap_0", 3)
    builder.cell("a", 10, 6)
    builder.tap("tap_1", 16)
    placement = load(builder)

    legalization = placement.place_resize("a", 8 * SITE)
    check_legalization(placement, builder, legalization, 8 * SITE)
    assert (legalization.x, legalization.moves) == (builder.x(8), [])


def test_upsize_pushes_a_neighbor():
    builder = DumpBuilder(rows=1, sites=60)
    builder.tap("tap_0", 3)
    builder.cell("b", 4, 6)
    builder.cell("a", 10, 6)
    builder.cell("c", 16, 6)
    placement = load(builder)

    legalization = resize(placement, "a", 8)
    assert legalization.x == builder.x(10)
    assert moved_to(legalization) == {"c": builder.x(18)}
    assert legalization.displacement == 2 * SITE
    assert placement.check() == []
    assert placement.location("c") == (builder.x(18), builder.y(0), "R0")


def test_upsize_in_a_flipped_row():
    builder = DumpBuilder(rows=2, sites=60)
    builder.tap("tap_0", 3, row=1)
    builder.cell("b", 4, 6, row=1)
    builder.cell("a", 10, 6, row=1)
    builder.cell("c", 16, 6, row=1)
    placement = load(builder)

    legalization = placement.place_resize("a", 8 * SITE)
    check_legalization(placement, builder, legalization, 8 * SITE)
    assert legalization.orient == "MX"
    assert [move.orient for move in legalization.moves] == ["MX"]


# TRANSACTIONS
def busy_builder():
    builder = DumpBuilder(rows=3, sites=120)
    for row in range(3):
        builder.tap(f"tap_{row}", 0, row)
        builder.pack(f"r{row}", 1, 60, 4, row)
        builder.cell(f"flop_{row}", 60, 6, row, flags=("sink",))
        builder.pack(f"s{row}", 70, 110, 5, row)
    return builder


def test_rollback_restores_every_place_and_later_results():
    builder = busy_builder()
    dump = builder.build()
    placement = Placement.from_dump(dump)
    names = sorted(start_cells(dump))
    before = snapshot(placement, names)
    reference = Placement.from_dump(builder.build())

    placement.begin()
    first = placement.place_insert("hold_0", 3 * SITE, builder.x(20), builder.y(1))
    placement.apply("hold_0", first, 3 * SITE)
    second = placement.place_insert("hold_1", 4 * SITE, builder.x(20), builder.y(1))
    assert second is not None
    placement.apply("hold_1", second, 4 * SITE)
    grown = placement.place_resize("s1_2", 7 * SITE)
    assert grown is not None
    placement.apply("s1_2", grown, 7 * SITE)
    assert exists(placement, "hold_1")
    assert snapshot(placement, names) != before
    placement.rollback()

    assert snapshot(placement, names) == before
    assert not exists(placement, "hold_0")
    assert not exists(placement, "hold_1")
    assert placement.check() == []
    for row in range(3):
        assert placement.segments_of_row(row) == reference.segments_of_row(row)

    again = placement.place_insert("hold_0", 3 * SITE, builder.x(20), builder.y(1))
    assert again == reference.place_insert("hold_0", 3 * SITE, builder.x(20), builder.y(1))
    again = placement.place_resize("s1_2", 7 * SITE)
    assert again == reference.place_resize("s1_2", 7 * SITE)


def test_rollback_returns_to_the_last_commit():
    builder = busy_builder()
    dump = builder.build()
    placement = Placement.from_dump(dump)
    names = sorted(start_cells(dump))

    committed = insert(placement, "hold_0", 3, builder.x(20), builder.y(1))
    assert committed is not None
    after_commit = snapshot(placement, names + ["hold_0"])

    placement.begin()
    trial = placement.place_insert("hold_1", 4 * SITE, builder.x(20), builder.y(1))
    assert trial is not None
    placement.apply("hold_1", trial, 4 * SITE)
    placement.rollback()

    assert snapshot(placement, names + ["hold_0"]) == after_commit
    assert tuple(placement.location("hold_0")) == (committed.x, committed.y, committed.orient)
    assert not exists(placement, "hold_1")
    assert placement.check() == []


def test_rollback_gives_back_the_displacement_cap():
    builder = DumpBuilder(rows=1, sites=100)
    builder.tap("tap_0", 0)
    builder.cell("c", 1, 10)
    placement = load(builder)

    placement.begin()
    for count in range(4):
        legalization = placement.place_insert(f"hold_{count}", 5 * SITE, placement.location("c")[0],
                                              builder.y(0))
        placement.apply(f"hold_{count}", legalization, 5 * SITE)
    assert placement.location("c")[0] == builder.x(21)
    placement.rollback()

    assert placement.location("c")[0] == builder.x(1)
    legalization = placement.place_insert("hold_9", 5 * SITE, builder.x(1), builder.y(0))
    assert legalization is not None and moved_to(legalization) == {"c": builder.x(6)}


# CHECK
def check_builder():
    builder = DumpBuilder(rows=2, sites=120)
    builder.tap("tap_0", 0)
    builder.cell("alpha", 10, 4)
    builder.cell("bravo", 20, 4)
    builder.macro("sram_0", builder.x(60), builder.y(0), 20 * SITE, 2 * ROW_HEIGHT,
                  [2 * SITE, 0, 2 * SITE, 0])
    return builder


def plant(placement, builder, name, x, y, orient, moves=()):
    placement.begin()
    placement.apply(name, Legalization(x=x, y=y, orient=orient, moves=list(moves), displacement=0),
                    4 * SITE)
    problems = placement.check()
    placement.rollback()
    assert placement.check() == []
    return problems


def test_check_finds_an_overlap():
    builder = check_builder()
    placement = load(builder)
    assert placement.check() == []
    problems = plant(placement, builder, "hold_0", builder.x(12), builder.y(0), "R0")
    assert any("hold_0" in problem or "alpha" in problem for problem in problems)


def test_check_finds_an_off_site_cell():
    builder = check_builder()
    placement = load(builder)
    move = Move(inst="bravo", x=builder.x(20) + 7, y=builder.y(0), orient="R0")
    problems = plant(placement, builder, "hold_0", builder.x(40), builder.y(0), "R0", [move])
    assert any("bravo" in problem for problem in problems)


def test_check_finds_a_wrong_orientation():
    builder = check_builder()
    placement = load(builder)
    move = Move(inst="bravo", x=builder.x(20), y=builder.y(0), orient="MX")
    assert plant(placement, builder, "hold_0", builder.x(40), builder.y(0), "R0", [move])
    assert plant(placement, builder, "hold_1", builder.x(40), builder.y(1), "R0")


def plant_or_refuse(placement, builder, name, x, y, orient):
    try:
        return plant(placement, builder, name, x, y, orient)
    except ValueError:
        placement.rollback()
        assert placement.check() == []
        return ["refused by apply"]


def test_check_finds_a_cell_outside_every_segment():
    builder = check_builder()
    placement = load(builder)
    # Inside the halo, then past the row end
    assert plant_or_refuse(placement, builder, "hold_0", builder.x(59), builder.y(1), "MX")
    assert plant_or_refuse(placement, builder, "hold_1", builder.x(118), builder.y(1), "MX")

    builder = check_builder()
    builder.cell("in_halo", 59, 4, row=1)
    try:
        placement = load(builder)
    except Exception:
        return
    assert any("in_halo" in problem for problem in placement.check())


def test_check_finds_an_overlap_in_the_dump():
    builder = check_builder()
    builder.cell("charlie", 22, 4)
    try:
        placement = load(builder)
    except Exception:
        return
    assert placement.check()


# RANDOM EDIT SEQUENCES
def mixed_builder(seed):
    generator = random.Random(seed)
    builder = DumpBuilder(rows=6, sites=300)
    builder.macro("sram_0", builder.x(120), builder.y(2), 50 * SITE, 2 * ROW_HEIGHT,
                  [2 * SITE, 0, 2 * SITE, 0])
    builder.blockage([builder.x(200), builder.y(5), builder.x(230), builder.y(5) + ROW_HEIGHT])
    for row in range(6):
        site = 0
        count = 0
        while site < 300:
            if site % 60 == 0:
                builder.tap(f"tap_{row}_{site}", site, row)
                site += 1
                continue
            if row in (2, 3) and 118 <= site < 172:
                site = 172
                continue
            if row == 5 and 200 <= site < 230:
                site = 230
                continue
            width = generator.randint(3, 8)
            next_tap = (site // 60 + 1) * 60
            limit = min(next_tap, 300)
            if row in (2, 3) and site < 118:
                limit = min(limit, 118)
            if row == 5 and site < 200:
                limit = min(limit, 200)
            if site + width > limit:
                site = limit
                continue
            flags = ("sink",) if generator.random() < 0.1 else ()
            builder.cell(f"c_{row}_{count}", site, width, row, flags=flags)
            count += 1
            site += width
            gap = generator.choice((0, 0, 0, 1, 2))
            if gap and site + gap <= limit:
                builder.filler(f"f_{row}_{site}", site, gap, row)
                site += gap
    return builder


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_edits_stay_legal_and_capped(seed):
    builder = mixed_builder(seed)
    dump = builder.build()
    placement = Placement.from_dump(dump)
    cells = start_cells(dump)
    starts = {name: tuple(placement.start_location(name)) for name in cells}
    assert placement.check() == []
    assert audit(placement, dump, cells) == []

    generator = random.Random(seed * 101)
    movable = sorted(name for name in cells if placement.movable(name))
    resized = set()
    accepted = 0
    for step in range(60):
        if generator.random() < 0.7:
            name = f"hold_{step}"
            width = generator.randint(2, 6)
            x = builder.x(generator.randint(0, 299))
            y = builder.y(generator.randint(0, 5))
            placement.begin()
            legalization = placement.place_insert(name, width * SITE, x, y)
            if legalization is not None:
                check_legalization(placement, builder, legalization, width * SITE)
                placement.apply(name, legalization, width * SITE)
                cells[name] = (width * SITE, ROW_HEIGHT)
                placement.commit()
            else:
                placement.rollback()
        else:
            name = generator.choice(movable)
            width = cells[name][0] // SITE + generator.randint(1, 3)
            legalization = resize(placement, name, width)
            if legalization is not None:
                cells[name] = (width * SITE, ROW_HEIGHT)
                resized.add(name)
        accepted += legalization is not None
        assert placement.check() == [], step
        assert audit(placement, dump, cells) == [], step
        for cell, (x0, y0, orient0) in starts.items():
            x, y, orient = placement.location(cell)
            # Pushes stay in the row; only a cell that could not grow in place may change rows
            if cell not in resized:
                assert y == y0 and orient == orient0, cell
            assert abs(x - x0) <= CAP, cell
    assert accepted > 20


# DETERMINISM
DETERMINISM_SCRIPT = textwrap.dedent("""
    import random
    import test_placement as tests
    from teco.placement import Placement
    from spec_dump import SITE

    builder = tests.mixed_builder(4)
    placement = Placement.from_dump(builder.build())
    generator = random.Random(9)
    names = sorted(inst["name"] for inst in builder.insts)
    for step in range(40):
        if generator.random() < 0.7:
            result = tests.insert(placement, f"hold_{step}", generator.randint(2, 6),
                                  builder.x(generator.randint(0, 299)),
                                  builder.y(generator.randint(0, 5)))
        else:
            name = generator.choice([n for n in names if n.startswith("c_") and placement.movable(n)])
            result = tests.resize(placement, name, 9)
        print(repr(result))
""")


def test_results_do_not_depend_on_hash_seed(tmp_path):
    script = tmp_path / "sequence.py"
    script.write_text(DETERMINISM_SCRIPT)
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.pathsep.join([str(REPOSITORY), str(Path(__file__).parent)])
    outputs = []
    for seed in ("0", "4242"):
        environment["PYTHONHASHSEED"] = seed
        run = subprocess.run([sys.executable, str(script)], env=environment, capture_output=True,
                             text=True, timeout=300)
        assert run.returncode == 0, run.stderr
        outputs.append(run.stdout)
    assert outputs[0] == outputs[1]
    assert outputs[0].count("Legalization") > 10


def test_two_models_from_one_dump_agree():
    builder = mixed_builder(5)
    first = Placement.from_dump(builder.build())
    second = Placement.from_dump(builder.build())
    for step in range(20):
        x = builder.x((step * 37) % 300)
        y = builder.y(step % 6)
        assert insert(first, f"hold_{step}", 3, x, y) == insert(second, f"hold_{step}", 3, x, y)
