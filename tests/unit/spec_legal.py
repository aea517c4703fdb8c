from spec_dump import ROW_HEIGHT, SITE


def obstacles(dump):
    boxes = []
    for inst in dump["insts"]:
        if "macro" not in inst["flags"]:
            continue
        master = dump["masters"][inst["master"]]
        left, bottom, right, top = inst["halo"] or (0, 0, 0, 0)
        boxes.append((inst["name"], inst["x"] - left, inst["y"] - bottom,
                      inst["x"] + master["width"] + right, inst["y"] + master["height"] + top))
    for index, blockage in enumerate(dump["blockages"]):
        if not blockage["soft"]:
            boxes.append((f"blockage_{index}", *blockage["box"]))
    return boxes


def start_cells(dump):
    """Name to (width, height) of every standard cell that stays in the model."""
    cells = {}
    for inst in dump["insts"]:
        if "macro" in inst["flags"] or "filler" in inst["flags"]:
            continue
        master = dump["masters"][inst["master"]]
        cells[inst["name"]] = (master["width"], master["height"])
    return cells


def audit(placement, dump, cells):
    """Independent legality check: site grid, row, orientation, overlap, obstacles."""
    rows = dump["rows"]
    row_by_y = {row["y"]: index for index, row in enumerate(rows)}
    problems = []
    occupied = {}

    for name, (width, height) in sorted(cells.items()):
        x, y, orient = placement.location(name)
        if y not in row_by_y:
            problems.append(f"{name} off row at y {y}")
            continue
        row = rows[row_by_y[y]]
        if (x - row["x"]) % SITE:
            problems.append(f"{name} off site at x {x}")
        if height == ROW_HEIGHT and orient != row["orient"]:
            problems.append(f"{name} orient {orient} in a {row['orient']} row")
        if x < row["x"] or x + width > row["x"] + row["sites"] * SITE:
            problems.append(f"{name} outside its row")
        for box_name, bx0, by0, bx1, by1 in obstacles(dump):
            if x < bx1 and bx0 < x + width and y < by1 and by0 < y + height:
                problems.append(f"{name} inside {box_name}")
        for span in range(height // ROW_HEIGHT):
            occupied.setdefault(y + span * ROW_HEIGHT, []).append((x, x + width, name))

    for y, spans in occupied.items():
        spans.sort()
        for (x0, x1, first), (next_x0, _, second) in zip(spans, spans[1:]):
            if next_x0 < x1:
                problems.append(f"{first} overlaps {second} at y {y}")
    return problems
