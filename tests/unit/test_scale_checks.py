import bisect
import random
import time

from teco.checks import find_overlap

SITE = 54
ROW = 270
MASTERS = {"CELL": {"width": 4 * SITE, "height": ROW}}


# REFERENCE
# The scan along x that the binned search replaced, kept here as the reference for its answers.
def scan_overlap(insts, masters):
    boxes = []
    for inst in insts:
        master = masters.get(inst["master"], {})
        width = inst.get("width", master.get("width", 0))
        height = inst.get("height", master.get("height", 0))
        if str(inst.get("orient", "R0")) in ("R90", "R270", "MYR90", "MXR90"):
            width, height = height, width
        if width <= 0 or height <= 0:
            continue
        boxes.append((inst["x"], inst["y"], inst["x"] + width, inst["y"] + height, inst["name"]))
    boxes.sort()
    starts = [box[0] for box in boxes]
    widest = max((box[2] - box[0] for box in boxes), default=0)
    for index, (x0, y0, x1, y1, name) in enumerate(boxes):
        first = bisect.bisect_left(starts, x0 - widest)
        for other in boxes[first:index]:
            if other[2] > x0 and other[1] < y1 and other[3] > y0:
                return tuple(sorted((other[4], name)))
    return None


# LAYOUTS
def layout(seed, rows=40, sites=600, macros=3, faults=0):
    generator = random.Random(seed)
    insts = []
    blocked = []
    while len(blocked) < macros:
        width = generator.randint(40, 120) * SITE
        height = generator.randint(4, 12) * ROW
        x = generator.randint(0, sites * SITE - width)
        y = generator.randint(0, rows - height // ROW) * ROW
        if any(x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1] for box in blocked):
            continue
        index = len(blocked)
        insts.append({"name": f"sram_{index}", "master": "SRAM", "x": x, "y": y, "width": width, "height": height})
        blocked.append((x, y, x + width, y + height))
    for row in range(rows):
        site = 0
        while site < sites:
            width = generator.randint(1, 9)
            x, y = site * SITE, row * ROW
            if not any(x < box[2] and x + width * SITE > box[0] and y < box[3] and y + ROW > box[1]
                       for box in blocked):
                insts.append({"name": f"c_{row}_{site}", "master": "CELL", "x": x, "y": y,
                              "width": width * SITE, "height": ROW, "orient": "R0" if row % 2 else "MX"})
            site += width + generator.randint(0, 2)
    for index in range(faults):
        victim = generator.choice(insts)
        insts.append({"name": f"late_{index}", "master": "CELL", "x": victim["x"] + generator.randint(-3, 3) * SITE,
                      "y": victim["y"], "width": 3 * SITE, "height": ROW})
    generator.shuffle(insts)
    return insts


def test_legal_layouts_have_no_overlap():
    for seed in range(5):
        insts = layout(seed)
        assert scan_overlap(insts, MASTERS) is None
        assert find_overlap(insts, MASTERS) is None


def test_first_overlap_is_the_one_the_scan_finds():
    for seed in range(30):
        insts = layout(seed, rows=12, sites=200, faults=1 + seed % 4)
        assert find_overlap(insts, MASTERS) == scan_overlap(insts, MASTERS)


def test_cells_under_a_macro_and_touching_edges():
    insts = [{"name": "sram", "master": "SRAM", "x": 1000, "y": 0, "width": 20000, "height": 10 * ROW},
             {"name": "left", "master": "CELL", "x": 1000 - 4 * SITE, "y": 0},
             {"name": "right", "master": "CELL", "x": 21000, "y": ROW},
             {"name": "above", "master": "CELL", "x": 5000, "y": 10 * ROW}]
    assert find_overlap(insts, MASTERS) is None
    insts.append({"name": "under", "master": "CELL", "x": 15000, "y": 7 * ROW})
    assert find_overlap(insts, MASTERS) == ("sram", "under") == scan_overlap(insts, MASTERS)


def test_check_is_near_linear_in_the_cell_count():
    insts = layout(7, rows=300, sites=1500, macros=12)
    begun = time.monotonic()
    assert find_overlap(insts, MASTERS) is None
    seconds = time.monotonic() - begun
    print(f"{len(insts)} cells checked in {seconds:.2f} s")
    assert seconds < 10.0
