from __future__ import annotations

import bisect
from itertools import accumulate
from dataclasses import dataclass
from operator import attrgetter

# DEF names to database names
_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                 "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}
_TURNED = {"R90", "R270", "MYR90", "MXR90"}
_HELD = {"FIXED", "FIRM", "COVER"}
_UNPLACED = {"UNPLACED", "NONE"}
_IMMOVABLE_FLAGS = {"fixed", "macro", "clock", "sink", "dont_touch"}
# Core sites have Y symmetry and the flow mirrors cells about Y, so MY sits in an R0 row
_MIRRORED = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}

_segment_start = attrgetter("x0")


@dataclass
class Move:
    inst: str
    x: int
    y: int
    orient: str


@dataclass
class Legalization:
    x: int
    y: int
    orient: str
    moves: list[Move]
    displacement: int


class _Row:
    __slots__ = ("index", "name", "x0", "x1", "y", "orient", "segments")

    def __init__(self, index, name, x0, x1, y, orient):
        self.index = index
        self.name = name
        self.x0 = x0
        self.x1 = x1
        self.y = y
        self.orient = orient
        self.segments = []


class _Segment:
    """Free span of one row between obstacles, with its movable cells sorted by x.

    This is the sub-row of the master's thesis on R-tree incremental legalization, section 4.3,
    with a sorted list in place of the sub-row's tree, since only one row is ever searched.
    """

    __slots__ = ("row", "y", "x0", "x1", "orient", "origin", "xs", "names", "used")

    def __init__(self, row, x0, x1):
        self.row = row
        self.y = row.y
        self.x0 = x0
        self.x1 = x1
        self.orient = row.orient
        self.origin = row.x0
        self.xs = []
        self.names = []
        self.used = 0


def _orientation(text):
    text = (text or "R0").upper()
    return _ORIENTATIONS.get(text, text)


def _fits_row(orient, row_orient):
    return orient == row_orient or orient == _MIRRORED.get(row_orient)


class Placement:
    def __init__(self):
        self.dbu = 1000
        self.site_width = 1
        self.row_height = 1
        self.cap = 0
        self.window = 0
        self.window_rows = 0
        self.rows = []
        self.levels = []
        self.level_rows = {}
        self.width = {}
        self.orient = {}
        self.start = {}
        self.start_x = {}
        self.fixed = {}
        self.seg_of = {}
        self.xpos = {}
        self.fillers = set()
        self.orphans = []
        self.macro_spans = {}
        self.unplaced = []
        self.journal = None
        self.segment_journal = None

    # LOAD
    @classmethod
    def from_dump(cls, dump: dict, cap_sites: int = 20, window_rows: int = 3, window_um: float = 20.0,
                  extra_immovable: set[str] = frozenset()) -> "Placement":
        self = cls()
        self.dbu = int(dump["dbu"])
        self.site_width = int(dump["site"]["width"])
        self.row_height = int(dump["site"]["height"])
        if self.site_width <= 0 or self.row_height <= 0:
            raise ValueError("dump: site width and height must be positive")
        self.cap = int(cap_sites) * self.site_width
        self.window = int(round(window_um * self.dbu))
        self.window_rows = int(window_rows)

        # rows
        self.rows = []
        for index, row in enumerate(dump.get("rows", ())):
            x0 = int(row["x"])
            x1 = x0 + int(row["sites"]) * self.site_width
            self.rows.append(_Row(index, row.get("name", str(index)), x0, x1, int(row["y"]),
                                  _orientation(row.get("orient"))))
        self.levels = sorted({row.y for row in self.rows})
        self.level_rows = {y: [] for y in self.levels}
        for row in self.rows:
            self.level_rows[row.y].append(row)
        for rows in self.level_rows.values():
            rows.sort(key=lambda row: (row.x0, row.index))
        cuts = {row.index: [] for row in self.rows}

        # blockages and regions
        for blockage in dump.get("blockages", ()) or ():
            if blockage.get("soft"):
                continue
            x0, y0, x1, y1 = (int(value) for value in blockage["box"])
            self._add_cut(cuts, x0, y0, x1, y1)
        for region in dump.get("regions", ()) or ():
            for box in region.get("boxes", ()):
                x0, y0, x1, y1 = (int(value) for value in box)
                self._add_cut(cuts, x0, y0, x0, y1)
                self._add_cut(cuts, x1, y0, x1, y1)

        # instances
        masters = dump.get("masters", {}) or {}
        extra_immovable = set(extra_immovable)
        for net in dump.get("nets", ()) or ():
            if "dont_touch" in (net.get("flags") or ()):
                extra_immovable.update(pin["inst"] for pin in net.get("pins", ()) if pin.get("inst"))
        movable = []
        for inst in dump.get("insts", ()):
            name = inst["name"]
            master = masters.get(inst.get("master"), {})
            flags = set(inst.get("flags") or ())
            status = (inst.get("status") or "PLACED").upper()
            held = status in _HELD or "fixed" in flags
            physical = "physical" in flags or bool(master.get("physical"))
            if "filler" in flags or (physical and not held):
                self.fillers.add(name)
                continue
            if status in _UNPLACED or inst.get("x") is None or inst.get("y") is None:
                self.unplaced.append(name)
                continue
            orient = _orientation(inst.get("orient"))
            if "width" in inst and "height" in inst:
                width, height = int(inst["width"]), int(inst["height"])
            else:
                width, height = int(master["width"]), int(master["height"])
                if orient in _TURNED:
                    width, height = height, width
            x, y = int(inst["x"]), int(inst["y"])
            self.width[name] = width
            self.orient[name] = orient
            self.start[name] = (x, y, orient)
            immovable = (held or flags & _IMMOVABLE_FLAGS or height > self.row_height
                         or name in extra_immovable)
            if immovable:
                self.fixed[name] = (x, y, width, height)
                halo = inst.get("halo")
                if halo:
                    left, bottom, right, top = (int(value) for value in halo)
                    box = (x - left, y - bottom, x + width + right, y + height + top)
                else:
                    box = (x, y, x + width, y + height)
                rows = self._add_cut(cuts, *box)
                if "macro" in flags:
                    for index in rows:
                        self.macro_spans.setdefault(index, []).append((box[0], box[2]))
            else:
                movable.append((name, x, y, width))

        # segments
        for row in self.rows:
            self._build_segments(row, cuts[row.index])
        orphans = self._assign(movable)

        # A movable cell that fits no segment is held where it is, so nothing else is placed over
        # it, and check() keeps reporting it.
        while orphans:
            dirty = set()
            for name, x, y, width in orphans:
                self.orphans.append(name)
                self.fixed[name] = (x, y, width, self.row_height)
                dirty.update(self._add_cut(cuts, x, y, x + width, y + self.row_height))
            again = []
            for index in sorted(dirty):
                row = self.rows[index]
                for segment in row.segments:
                    for name, x in zip(segment.names, segment.xs):
                        del self.seg_of[name]
                        del self.xpos[name]
                        again.append((name, x, row.y, self.width[name]))
                self._build_segments(row, cuts[index])
            orphans = self._assign(again)
        self.orphans.sort()
        self.unplaced.sort()
        return self

    def _add_cut(self, cuts, x0, y0, x1, y1):
        """Record a blocked span in every row it overlaps; a zero-width span splits the row."""
        touched = []
        first = bisect.bisect_right(self.levels, y0 - self.row_height)
        last = bisect.bisect_left(self.levels, y1)
        for level in self.levels[first:last]:
            for row in self.level_rows[level]:
                if x0 == x1:
                    if row.x0 < x0 < row.x1:
                        cuts[row.index].append((x0, x1))
                        touched.append(row.index)
                elif x0 < row.x1 and x1 > row.x0:
                    cuts[row.index].append((x0, x1))
                    touched.append(row.index)
        return touched

    def _build_segments(self, row, cuts):
        site = self.site_width
        origin = row.x0
        row.segments = []
        cursor = row.x0
        for start, end in sorted(cuts) + [(row.x1, row.x1)]:
            if start > cursor:
                # segment ends snapped inward onto the site grid
                x0 = origin - ((origin - cursor) // site) * site
                x1 = origin + ((min(start, row.x1) - origin) // site) * site
                if x1 > x0:
                    row.segments.append(_Segment(row, x0, x1))
            cursor = max(cursor, end)
            if cursor >= row.x1:
                break

    def _assign(self, cells):
        orphans = []
        touched = set()
        for name, x, y, width in cells:
            segment = self._find_segment(x, y, width)
            if segment is None:
                orphans.append((name, x, y, width))
                continue
            segment.xs.append(x)
            segment.names.append(name)
            segment.used += width
            self.seg_of[name] = segment
            self.xpos[name] = x
            self.start_x.setdefault(name, self.start[name][0])
            touched.add(id(segment))
        for row in self.rows:
            for segment in row.segments:
                if id(segment) in touched and len(segment.xs) > 1:
                    order = sorted(zip(segment.xs, segment.names))
                    segment.xs = [x for x, _ in order]
                    segment.names = [name for _, name in order]
        return orphans

    def _find_segment(self, x, y, width):
        for row in self.level_rows.get(y, ()):
            if row.x0 <= x < row.x1:
                index = bisect.bisect_right(row.segments, x, key=_segment_start) - 1
                if index >= 0:
                    segment = row.segments[index]
                    if segment.x0 <= x and x + width <= segment.x1:
                        return segment
        return None

    # QUERIES
    def location(self, inst: str) -> tuple[int, int, str]:
        segment = self.seg_of.get(inst)
        if segment is not None:
            return (self.xpos[inst], segment.y, self.orient[inst])
        if inst in self.fixed:
            x, y, _, _ = self.fixed[inst]
            return (x, y, self.orient[inst])
        raise KeyError(f"placement: no placed instance {inst}")

    def start_location(self, inst: str) -> tuple[int, int, str]:
        if inst not in self.start:
            raise KeyError(f"placement: no placed instance {inst}")
        return self.start[inst]

    def halo_cut(self, inst: str) -> bool:
        """Whether the cell's row segment ends at a macro or its halo."""
        segment = self.seg_of.get(inst)
        if segment is None:
            return False
        for x0, x1 in self.macro_spans.get(segment.row.index, ()):
            if abs(segment.x1 - x0) < self.site_width or abs(segment.x0 - x1) < self.site_width:
                return True
        return False

    def movable(self, inst: str) -> bool:
        if inst in self.seg_of:
            return True
        if inst in self.fixed or inst in self.fillers or inst in self.unplaced:
            return False
        raise KeyError(f"placement: no instance {inst}")

    def segments_of_row(self, row_index) -> list[tuple[int, int]]:
        return [(segment.x0, segment.x1) for segment in self.rows[row_index].segments
                if segment.x1 > segment.x0]

    def check(self) -> list[str]:
        faults = [f"{name} is unplaced" for name in self.unplaced]
        for name in self.orphans:
            x, y, _, _ = self.fixed[name]
            faults.append(f"{name} at ({x}, {y}) lies outside every row segment")
        site = self.site_width
        for row in self.rows:
            for segment in row.segments:
                reach = None
                reach_name = None
                for x, name in zip(segment.xs, segment.names):
                    width = self.width[name]
                    if x < segment.x0 or x + width > segment.x1:
                        faults.append(f"{name} at ({x}, {segment.y}) lies outside its segment "
                                      f"{segment.x0} to {segment.x1} of row {row.name}")
                    if (x - segment.origin) % site:
                        faults.append(f"{name} at ({x}, {segment.y}) is off the site grid")
                    if not _fits_row(self.orient[name], segment.orient):
                        faults.append(f"{name} has orientation {self.orient[name]} in row {row.name} "
                                      f"of orientation {segment.orient}")
                    if reach is not None and x < reach:
                        faults.append(f"{name} overlaps {reach_name} in row {row.name}")
                    if reach is None or x + width > reach:
                        reach = x + width
                        reach_name = name
        return faults

    # TRANSACTIONS
    def begin(self) -> None:
        if self.journal is not None:
            raise RuntimeError("placement: a transaction is already open")
        self.journal = {}
        self.segment_journal = {}

    def commit(self) -> None:
        if self.journal is None:
            raise RuntimeError("placement: no open transaction")
        self.journal = None
        self.segment_journal = None

    def rollback(self) -> None:
        if self.journal is None:
            raise RuntimeError("placement: no open transaction")
        journal, segment_journal = self.journal, self.segment_journal
        self.journal = None
        self.segment_journal = None
        self._restore(journal, segment_journal)

    def _snapshot(self, name):
        if name in self.seg_of:
            return ("cell", self.seg_of[name], self.xpos[name], self.width[name], self.orient[name])
        if name in self.fixed:
            return ("fixed", self.fixed[name], self.width[name], self.orient[name])
        return ("absent",)

    def _restore(self, snapshots, segment_bounds):
        for name in snapshots:
            if name in self.seg_of:
                self._remove(name)
        for segment, (x0, x1) in segment_bounds.items():
            segment.x0, segment.x1 = x0, x1
        for name, snapshot in snapshots.items():
            if snapshot[0] == "cell":
                _, segment, x, width, orient = snapshot
                self.width[name] = width
                self.orient[name] = orient
                self._insert(name, segment, x)
            elif snapshot[0] == "fixed":
                _, place, width, orient = snapshot
                self.fixed[name] = place
                self.width[name] = width
                self.orient[name] = orient
            else:
                for table in (self.width, self.orient, self.start, self.start_x, self.fixed):
                    table.pop(name, None)

    def _remove(self, name):
        segment = self.seg_of.pop(name)
        x = self.xpos.pop(name)
        index = bisect.bisect_left(segment.xs, x)
        while segment.names[index] != name:
            index += 1
        del segment.xs[index]
        del segment.names[index]
        segment.used -= self.width[name]
        return segment

    def _insert(self, name, segment, x):
        index = bisect.bisect_right(segment.xs, x)
        segment.xs.insert(index, x)
        segment.names.insert(index, name)
        segment.used += self.width[name]
        self.seg_of[name] = segment
        self.xpos[name] = x

    # APPLY
    def apply(self, name: str, leg: Legalization, width: int) -> None:
        width = int(width)
        self._check_width(width)
        moved = [move.inst for move in leg.moves]
        if name in moved or len(set(moved)) != len(moved):
            raise ValueError(f"placement: moves for {name} name a cell twice")
        for move in leg.moves:
            if move.inst not in self.seg_of:
                raise ValueError(f"placement: {move.inst} cannot be moved")

        # validate before changing anything
        grown = None
        if name in self.fixed:
            x, y, old_width, height = self.fixed[name]
            if (leg.x, leg.y) != (x, y):
                raise ValueError(f"placement: {name} is immovable")
            if width != old_width:
                grown = self._segment_at(y, x + old_width)
                if width > old_width and (grown is None or x + width > grown.x1):
                    raise ValueError(f"placement: no room for {name} to grow")
            floor = {move.inst: x + width for move in leg.moves}
        else:
            target = self._find_segment(leg.x, leg.y, width)
            if target is None:
                raise ValueError(f"placement: ({leg.x}, {leg.y}) is outside every row segment")
            floor = {}
        targets = []
        for move in leg.moves:
            segment = self._find_segment(move.x, move.y, self.width[move.inst])
            if segment is None or move.x < floor.get(move.inst, move.x):
                raise ValueError(f"placement: move of {move.inst} leaves every row segment")
            targets.append(segment)

        # change
        for cell in [name] + moved:
            if self.journal is not None and cell not in self.journal:
                self.journal[cell] = self._snapshot(cell)
        for cell in moved:
            self._remove(cell)
        if name in self.fixed:
            if grown is not None:
                if self.segment_journal is not None and grown not in self.segment_journal:
                    self.segment_journal[grown] = (grown.x0, grown.x1)
                grown.x0 = x + width
            self.fixed[name] = (x, y, width, height)
            self.width[name] = width
        else:
            if name in self.seg_of:
                self._remove(name)
            else:
                self.start[name] = (leg.x, leg.y, leg.orient)
                self.start_x[name] = leg.x
            self.width[name] = width
            self.orient[name] = leg.orient
            self._insert(name, target, leg.x)
        for move, segment in zip(leg.moves, targets):
            self.orient[move.inst] = move.orient
            self._insert(move.inst, segment, move.x)

    def _segment_at(self, y, x):
        for row in self.level_rows.get(y, ()):
            if row.x0 <= x <= row.x1:
                index = bisect.bisect_left(row.segments, x, key=_segment_start)
                if index < len(row.segments) and row.segments[index].x0 == x:
                    return row.segments[index]
        return None

    def _check_width(self, width):
        if width <= 0 or width % self.site_width:
            raise ValueError(f"placement: width {width} is not a whole number of sites")

    # LEGALIZE
    def place_insert(self, name: str, width: int, x: int, y: int) -> Legalization | None:
        width = int(width)
        self._check_width(width)
        best = self._search(width, int(x), int(y), int(x) - self.window, int(x) + self.window, None)
        return self._legalization(best, width)

    def place_resize(self, inst: str, new_width: int) -> Legalization | None:
        new_width = int(new_width)
        self._check_width(new_width)
        old_width = self.width[inst]
        if inst in self.fixed:
            return self._resize_fixed(inst, new_width)
        segment = self.seg_of[inst]
        x = self.xpos[inst]
        if new_width <= old_width:
            return Legalization(x, segment.y, self.orient[inst], [], 0)

        # own segment, growing over the old footprint
        start = self.start_x[inst]
        site = self.site_width
        index = self._detach(inst)
        try:
            low = max(x + old_width - new_width, start - self.cap, segment.x0)
            high = min(x, start + self.cap, segment.x1 - new_width)
            low = segment.origin - ((segment.origin - low) // site) * site
            high = segment.origin + ((high - segment.origin) // site) * site
            best = None
            if low <= high:
                left_end, right_start = self._gap(segment, index)
                places = range(low, high + 1, site)
                for place, displacement in self._gap_costs(segment, index, left_end, right_start,
                                                           new_width, places, None):
                    key = (displacement, abs(place - x), place)
                    if best is None or key < best[0]:
                        best = (key, segment, index, place)
            if best is None:
                # elsewhere within the cap of its start, in rows near its own, like a new cell
                best = self._search(new_width, x, segment.y, max(x - self.window, start - self.cap),
                                    min(x + self.window, start + self.cap), self.start[inst][1])
            # moves are read while the cell is out of its list, so the gap index holds
            return self._legalization(best, new_width, inst)
        finally:
            self._attach(inst, segment, x, index)

    def _resize_fixed(self, inst, new_width):
        x, y, old_width, height = self.fixed[inst]
        if new_width <= old_width:
            return Legalization(x, y, self.orient[inst], [], 0)
        if inst in self.orphans or height != self.row_height:
            return None

        # held cells grow to the right only, into the segment that starts at their edge
        segment = self._segment_at(y, x + old_width)
        if segment is None or x + new_width > segment.x1:
            return None
        right_start = segment.xs[0] if segment.xs else segment.x1
        push = max(0, x + new_width - right_start)
        _, limit = self._walk_right(segment, 0, push, None)
        if push > limit:
            return None
        moves, displacement = self._moves(segment, 0, 0, push)
        return Legalization(x, y, self.orient[inst], moves, displacement)

    def _detach(self, name):
        segment = self.seg_of[name]
        index = bisect.bisect_left(segment.xs, self.xpos[name])
        while segment.names[index] != name:
            index += 1
        del segment.xs[index]
        del segment.names[index]
        segment.used -= self.width[name]
        return index

    def _attach(self, name, segment, x, index):
        segment.xs.insert(index, x)
        segment.names.insert(index, name)
        segment.used += self.width[name]

    def _gap(self, segment, index):
        left_end = (segment.xs[index - 1] + self.width[segment.names[index - 1]]
                    if index > 0 else segment.x0)
        right_start = segment.xs[index] if index < len(segment.xs) else segment.x1
        return left_end, right_start

    def _orient_in(self, name, segment):
        """Orientation of name placed in segment, keeping a mirror about Y."""
        orient = self.orient.get(name)
        if orient is None:
            return segment.orient
        if _fits_row(orient, segment.orient):
            return orient
        old = self.seg_of.get(name)
        if old is not None and orient == _MIRRORED.get(old.orient):
            return _MIRRORED.get(segment.orient, segment.orient)
        return segment.orient

    def _legalization(self, best, width, name=None):
        if best is None:
            return None
        _, segment, index, place = best
        left_end, right_start = self._gap(segment, index)
        pull = max(0, left_end - place)
        push = max(0, place + width - right_start)
        moves, displacement = self._moves(segment, index, pull, push)
        orient = self._orient_in(name, segment) if name is not None else segment.orient
        return Legalization(place, segment.y, orient, moves, displacement)

    def _moves(self, segment, index, pull, push):
        xs, names, widths = segment.xs, segment.names, self.width
        moves = []
        displacement = 0
        slack = 0
        j = index - 1
        while pull > 0 and j >= 0:
            if j < index - 1:
                slack += xs[j + 1] - (xs[j] + widths[names[j]])
            if slack >= pull:
                break
            moves.append(Move(names[j], xs[j] - (pull - slack), segment.y,
                              self._orient_in(names[j], segment)))
            displacement += pull - slack
            j -= 1
        slack = 0
        j = index
        while push > 0 and j < len(xs):
            if j > index:
                slack += xs[j] - (xs[j - 1] + widths[names[j - 1]])
            if slack >= push:
                break
            moves.append(Move(names[j], xs[j] + (push - slack), segment.y,
                              self._orient_in(names[j], segment)))
            displacement += push - slack
            j += 1
        moves.sort(key=lambda move: move.inst)
        return moves, displacement

    def _search(self, width, target_x, target_y, low_x, high_x, home_y):
        """Best place for width near the target over the rows of the window.

        The cost is the new cell's own distance plus the total displacement of its neighbors.
        Ties go to less displacement, then the lower row, then the lower x.
        """
        levels = self.levels
        if not levels:
            return None
        nearest = bisect.bisect_left(levels, target_y)
        if nearest == len(levels) or (nearest > 0 and
                                      target_y - levels[nearest - 1] <= levels[nearest] - target_y):
            nearest -= 1
        first = max(0, nearest - self.window_rows)
        last = min(len(levels), nearest + self.window_rows + 1)
        order = sorted(levels[first:last], key=lambda level: (abs(level - target_y), level))
        reach = self.window_rows * self.row_height
        best = None
        for level in order:
            climb = abs(level - target_y)
            if best is not None and climb > best[0][0]:
                break
            if home_y is not None and abs(level - home_y) > reach:
                continue
            spans = []
            for row in self.level_rows[level]:
                if row.x1 <= low_x or row.x0 >= high_x + width:
                    continue
                segments = row.segments
                index = max(0, bisect.bisect_right(segments, low_x, key=_segment_start) - 1)
                while index < len(segments) and segments[index].x0 <= high_x:
                    segment = segments[index]
                    if segment.x1 - segment.x0 - segment.used >= width:
                        if target_x < segment.x0:
                            spans.append((segment.x0 - target_x, segment.x0, segment))
                        elif target_x > segment.x1 - width:
                            spans.append((target_x - segment.x1 + width, segment.x0, segment))
                        else:
                            spans.append((0, segment.x0, segment))
                    index += 1
            spans.sort(key=lambda span: span[:2])
            for distance, _, segment in spans:
                if best is not None and climb + distance > best[0][0]:
                    break
                best = self._search_segment(segment, width, target_x, climb, low_x, high_x, best)
        return best

    def _search_segment(self, segment, width, target_x, climb, low_x, high_x, best):
        site = self.site_width
        origin = segment.origin
        low = max(low_x, segment.x0)
        high = min(high_x, segment.x1 - width)
        low = origin - ((origin - low) // site) * site
        high = origin + ((high - origin) // site) * site
        if low > high:
            return best
        xs, names, widths = segment.xs, segment.names, self.width
        count = len(xs)
        y = segment.y

        # gaps outward from the target, nearest bound first
        left = bisect.bisect_right(xs, target_x)
        right = left + 1
        while True:
            limit = best[0][0] - climb if best is not None else None
            left_bound = right_bound = None
            if left >= 0:
                # every place in this gap or further left is at or below its right neighbor
                top = min(xs[left] if left < count else segment.x1, high)
                if top < low:
                    left = -1
                else:
                    left_bound = max(0, target_x - top)
                    if limit is not None and left_bound > limit:
                        left = -1
                        left_bound = None
            if right <= count:
                # every place in this gap or further right is at or above its left neighbor's
                # end less the width
                bottom = max((xs[right - 1] + widths[names[right - 1]] if right > 0 else segment.x0)
                             - width, low)
                if bottom > high:
                    right = count + 1
                else:
                    right_bound = max(0, bottom - target_x)
                    if limit is not None and right_bound > limit:
                        right = count + 1
                        right_bound = None
            if left_bound is None and right_bound is None:
                return best
            if right_bound is None or (left_bound is not None and left_bound <= right_bound):
                index = left
                left -= 1
            else:
                index = right
                right += 1

            left_end, right_start = self._gap(segment, index)
            if right_start - left_end >= width:
                first = max(left_end, low)
                last = min(right_start - width, high)
                first = origin - ((origin - first) // site) * site
                last = origin + ((last - origin) // site) * site
                if first <= last:
                    if target_x <= first:
                        place = first
                    elif target_x >= last:
                        place = last
                    else:
                        place = origin + ((target_x - origin) // site) * site
                        if target_x - place > place + site - target_x:
                            place += site
                    key = (climb + abs(place - target_x), 0, y, place)
                    if best is None or key < best[0]:
                        best = (key, segment, index, place)
                    continue

            # the push case spans right_start - width to left_end
            first = max(origin + ((min(left_end, right_start - width) - origin) // site) * site, low)
            last = min(origin - ((origin - max(left_end, right_start - width)) // site) * site, high)
            if first > last:
                continue
            budget = None
            if best is not None:
                # at least the overlap itself is pushed
                nearest_place = min(max(target_x, first), last)
                budget = best[0][0] - climb - abs(nearest_place - target_x)
                if budget < width - (right_start - left_end):
                    continue
            places = range(first, last + 1, site)
            for place, displacement in self._gap_costs(segment, index, left_end, right_start, width,
                                                       places, budget):
                key = (climb + abs(place - target_x) + displacement, displacement, y, place)
                if best is None or key < best[0]:
                    best = (key, segment, index, place)

    def _gap_costs(self, segment, index, left_end, right_start, width, places, budget):
        """Neighbor displacement of each place in the gap before index, for the places that fit."""
        if not places:
            return []
        pull_need = max(0, left_end - places[0])
        push_need = max(0, places[-1] + width - right_start)
        lefts, pull_limit = self._walk_left(segment, index, pull_need, budget)
        rights, push_limit = self._walk_right(segment, index, push_need, budget)
        left_sums = [0, *accumulate(lefts)]
        right_sums = [0, *accumulate(rights)]
        result = []
        for place in places:
            pull = left_end - place if left_end > place else 0
            push = place + width - right_start if place + width > right_start else 0
            if pull > pull_limit or push > push_limit:
                continue
            # slacks rise along each chain, so the cells that move are a prefix
            moving = bisect.bisect_left(lefts, pull)
            displacement = pull * moving - left_sums[moving]
            moving = bisect.bisect_left(rights, push)
            displacement += push * moving - right_sums[moving]
            result.append((place, displacement))
        return result

    def _walk_left(self, segment, index, need, budget):
        """Free space before each cell on the left chain, and the largest feasible pull.

        A cell with slack s moves by pull - s. Its start place and the segment edge bound that
        move, and the budget, when given, bounds the chain's total displacement.
        """
        if need <= 0:
            return [], 0
        xs, names, widths, starts = segment.xs, segment.names, self.width, self.start_x
        cap = self.cap
        edge = segment.x0
        slacks = []
        total = 0
        limit = need
        slack = 0
        j = index - 1
        while j >= 0:
            x = xs[j]
            name = names[j]
            if j < index - 1:
                slack += xs[j + 1] - (x + widths[name])
            if slack >= limit:
                break
            lowest = starts[name] - cap
            if lowest < edge:
                lowest = edge
            if slack + x - lowest < limit:
                limit = slack + x - lowest
            slacks.append(slack)
            total += slack
            if budget is not None:
                affordable = (budget + total) // len(slacks)
                if affordable < slack:
                    affordable = slack
                if affordable < limit:
                    limit = affordable
            j -= 1
        return slacks, max(0, limit)

    def _walk_right(self, segment, index, need, budget):
        if need <= 0:
            return [], 0
        xs, names, widths, starts = segment.xs, segment.names, self.width, self.start_x
        cap = self.cap
        edge = segment.x1
        count = len(xs)
        slacks = []
        total = 0
        limit = need
        slack = 0
        j = index
        while j < count:
            x = xs[j]
            name = names[j]
            width = widths[name]
            if j > index:
                slack += x - (xs[j - 1] + widths[names[j - 1]])
            if slack >= limit:
                break
            highest = starts[name] + cap
            if highest > edge - width:
                highest = edge - width
            if slack + highest - x < limit:
                limit = slack + highest - x
            slacks.append(slack)
            total += slack
            if budget is not None:
                affordable = (budget + total) // len(slacks)
                if affordable < slack:
                    affordable = slack
                if affordable < limit:
                    limit = affordable
            j += 1
        return slacks, max(0, limit)
