import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
DUMP_SCRIPT = HERE / "picture_dump.py"
DUMP_SECONDS = 900
SIZE_LIMIT = 300 * 1024
HEADER = "# teco change list"
EDIT_WORDS = {"eco::swap": 2, "eco::move": 4, "eco::insert_buffer": 8}

# GEOMETRY IN PIXELS
PAD = 12
LINE = 16
SWATCH = 10
MARK = 6

# COLOURS
# Fill, frame and stipple (0 solid, 1 hollow) per layer
STYLE = {
    "rows": (0xeceff3, 0xeceff3, 0),
    "core": (0x000000, 0x9a9a9a, 1),
    "die": (0x000000, 0x303030, 1),
    "std": (0x4f79b8, 0x2f528a, 0),
    "macro": (0xaab4c3, 0x3c4657, 0),
    "halo": (0x000000, 0x8a5a9e, 1),
    "moved": (0xf29b1d, 0xb86a00, 0),
    "changed": (0xe0141e, 0x8c0008, 0),
    "text": (0x000000, 0x202020, 1),
    "cover": (0xffffff, 0xffffff, 0),
}
DRAW_ORDER = ["rows", "core", "die", "halo", "macro", "std", "moved", "changed", "text", "cover"]


class PictureError(Exception):
    pass


# CHANGE LIST
def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char in " \t":
            index += 1
            continue
        if char == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise PictureError(f"{where}: unbalanced braces")
            words.append(text[start:index - 1])
            continue
        quoted = char == '"'
        if quoted:
            index += 1
        word = []
        while index < len(text):
            char = text[index]
            if (quoted and char == '"') or (not quoted and char in " \t"):
                break
            if char in "[$":
                raise PictureError(f"{where}: substitution in a name is not part of the change list")
            if char == "\\":
                index += 1
                if index == len(text):
                    raise PictureError(f"{where}: line ends in a backslash")
                char = {"n": "\n", "t": "\t", "r": "\r"}.get(text[index], text[index])
            word.append(char)
            index += 1
        if quoted:
            if index == len(text):
                raise PictureError(f"{where}: unclosed quote")
            index += 1
        words.append("".join(word))
    return words


def read_changes(path):
    """Instance names of a change list, each with the strongest edit made to it."""
    if not Path(path).is_file():
        raise PictureError(f"{path} does not exist")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].strip() != HEADER:
        raise PictureError(f"{path}: first line is not '{HEADER}'")
    named = {}
    counts = {"swap": 0, "move": 0, "buffer": 0, "groups": 0}
    open_group = None
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        words = tcl_words(line, where)
        command = words[0]
        if command == "eco::begin" and len(words) == 2 and open_group is None:
            open_group = words[1]
            continue
        if command == "eco::commit" and len(words) == 1 and open_group is not None:
            open_group = None
            counts["groups"] += 1
            continue
        if EDIT_WORDS.get(command) != len(words) - 1 or open_group is None:
            raise PictureError(f"{where}: not a change list line: {line.strip()[:80]}")
        name = words[1]
        if command == "eco::move":
            counts["move"] += 1
            named.setdefault(name, "moved")
        else:
            counts["swap" if command == "eco::swap" else "buffer"] += 1
            named[name] = "changed"
    if open_group is not None:
        raise PictureError(f"{path}: group {open_group} has no eco::commit")
    return named, counts


def plain(name):
    return name.replace("\\", "")


# DATABASE DUMP
def default_lefs():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    files = [folder / "asap7_tech_1x_201209.lef"]
    files += [folder / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    files += [Path(path) for path in sorted(glob.glob(str(folder / "fakeram7_*.lef")))]
    return files


def run_dump(options, folder):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise PictureError("openroad is not installed, so the database cannot be read")
    out = Path(folder) / "dump.json"
    command = [openroad, "-python", "-no_init", "-no_splash", "-exit", str(DUMP_SCRIPT), "--out", str(out)]
    if options.odb:
        command += ["--odb", str(Path(options.odb).resolve())]
    else:
        lefs = options.lef or default_lefs()
        missing = [str(path) for path in lefs if not Path(path).is_file()]
        if missing:
            raise PictureError(f"LEF missing: {missing[0]}")
        command += ["--def", str(Path(options.def_path).resolve())]
        for path in lefs:
            command += ["--lef", str(Path(path).resolve())]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=DUMP_SECONDS, cwd=folder)
    except subprocess.TimeoutExpired:
        raise PictureError(f"the database dump took over {DUMP_SECONDS} s") from None
    if result.returncode != 0 or not out.is_file():
        lines = (result.stderr + result.stdout).strip().splitlines()
        raise PictureError(f"the database dump failed ({' '.join(lines[-3:]) or 'no message'})")
    return json.loads(out.read_text())


# DRAWING
def halo_box(inst, dump, flow_halo):
    name, _, x0, y0, x1, y1 = inst
    if name in dump["halos"]:
        left, bottom, right, top = dump["halos"][name]
    elif flow_halo:
        left = right = round(flow_halo[0] * dump["dbu"])
        bottom = top = round(flow_halo[1] * dump["dbu"])
    else:
        return None
    return x0 - left, y0 - bottom, x1 + right, y1 + top


def legend_lines(dump, named, counts, found, flow_halo):
    kinds = {"std": 0, "macro": 0, "physical": 0}
    for inst in dump["insts"]:
        kinds[inst[1]] += 1
    dbu = dump["dbu"]
    die = dump["die"]
    halo = "database halo" if dump["halos"] else (f"halo {flow_halo[0]:g} x {flow_halo[1]:g} um" if flow_halo
                                                  else "no halo")
    lines = [(None, f"{dump['block']}  die {(die[2] - die[0]) / dbu:.1f} x {(die[3] - die[1]) / dbu:.1f} um")]
    lines.append(("std", f"standard cells {kinds['std']:,}"))
    lines.append(("macro", f"macros {kinds['macro']:,}, {halo} outlined"))
    lines.append(("rows", f"rows {len(dump['rows']):,}"))
    if named is not None:
        changed = sum(1 for kind in found.values() if kind == "changed")
        moved = sum(1 for kind in found.values() if kind == "moved")
        lines.append(("changed", f"changed {changed:,} (swaps {counts['swap']:,}, buffers {counts['buffer']:,})"))
        lines.append(("moved", f"moved only {moved:,} ({counts['move']:,} moves in {counts['groups']:,} commits)"))
        absent = len(named) - len(found)
        if absent:
            lines.append((None, f"change list names not in this block {absent:,}"))
    notes = [f"physical cells not drawn {kinds['physical']:,}"]
    if dump.get("unplaced"):
        notes.append(f"unplaced {dump['unplaced']:,}")
    lines.append((None, ", ".join(notes)))
    return lines


def draw(dump, named, counts, flow_halo, width, path):
    try:
        import klayout.db as kdb
        import klayout.lay as klay
    except ImportError as error:
        raise PictureError(f"{sys.executable} has no klayout module ({error})") from None

    dbu = dump["dbu"]
    die = dump["die"]
    span = max(die[2] - die[0], die[3] - die[1], 1)
    scale = span / (width - 2 * PAD)

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(dump["block"] or "block")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(DRAW_ORDER)}

    def shapes(name):
        return top.shapes(layers[name])

    def add(name, x0, y0, x1, y1):
        shapes(name).insert(kdb.Box(int(x0), int(y0), int(x1), int(y1)))

    # OUTLINES AND ROWS
    add("die", *die)
    add("core", *dump["core"])
    for row in dump["rows"]:
        add("rows", *row)

    # CELLS
    lookup = {}
    if named is not None:
        lookup = {plain(name): kind for name, kind in named.items()}
    found = {}
    marked = []
    mark = MARK * scale
    for inst in dump["insts"]:
        name, kind, x0, y0, x1, y1 = inst
        if kind == "physical":
            continue
        if kind == "macro":
            add("macro", x0, y0, x1, y1)
            halo = halo_box(inst, dump, flow_halo)
            if halo:
                add("halo", *halo)
        else:
            add("std", x0, y0, x1, y1)
        highlight = lookup.get(plain(name))
        if highlight:
            found[plain(name)] = highlight
            marked.append((highlight, kind, x0, y0, x1, y1))
    # A changed cell is a fraction of a pixel, so its mark is grown to a few pixels around its centre.
    for highlight, kind, x0, y0, x1, y1 in marked:
        if kind == "macro":
            add(highlight, x0, y0, x1, y1)
            continue
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        half_x, half_y = max((x1 - x0) / 2, mark / 2), max((y1 - y0) / 2, mark / 2)
        add(highlight, middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y)

    # LEGEND
    lines = legend_lines(dump, named, counts, found, flow_halo)
    legend_height = len(lines) * LINE + PAD
    left = die[0] - PAD * scale
    top_edge = die[3] + PAD * scale
    height = int((die[3] - die[1]) / scale + 2 * PAD + legend_height)
    for number, (style, text) in enumerate(lines):
        middle = die[1] - PAD * scale - (number + 0.5) * LINE * scale
        x = die[0]
        if style:
            add(style, x, middle - SWATCH * scale / 2, x + SWATCH * scale, middle + SWATCH * scale / 2)
        anchor = x + (SWATCH + 4) * scale
        label = kdb.Text(text, kdb.Trans(kdb.Vector(int(anchor), int(middle))))
        label.halign = kdb.HAlign.HAlignLeft
        label.valign = kdb.VAlign.VAlignCenter
        shapes("text").insert(label)
        # klayout marks a text origin with one pixel, which a white box above it hides.
        add("cover", anchor - scale, middle - scale, anchor + scale, middle + scale)

    # RENDER
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name in DRAW_ORDER:
        fill, frame, stipple = STYLE[name]
        node = klay.LayerPropertiesNode()
        node.source_layer_index = layers[name]
        node.source_cellview = index
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = stipple
        node.width = 1
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    target = kdb.DBox(left / dbu, (top_edge - height * scale) / dbu, (left + width * scale) / dbu, top_edge / dbu)
    view.save_image_with_options(str(path), width, height, 1, 1, 0, target, False)
    return height, found


def main():
    parser = argparse.ArgumentParser(description="Placement picture of a block, with the cells of a change list")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[], help="with --def; the ASAP7 tech, cell and SRAM LEFs "
                                                                   "of the flow platform when none is given")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--highlight", help="teco change list")
    parser.add_argument("--halo", nargs=2, type=float, metavar=("X_UM", "Y_UM"),
                        help="macro halo to outline where the database holds none")
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args()
    started = time.monotonic()

    try:
        if options.width < 300:
            raise PictureError("--width must be at least 300 pixels")
        if options.lef and not options.def_path:
            raise PictureError("--lef goes with --def")
        source_path = options.odb or options.def_path
        if not Path(source_path).is_file():
            raise PictureError(f"{source_path} does not exist")
        if not str(options.out).endswith(".png"):
            raise PictureError("--out must name a .png file")
        named, counts = read_changes(options.highlight) if options.highlight else (None, None)
        with tempfile.TemporaryDirectory(prefix="picture-") as folder:
            dump = run_dump(options, folder)
        dumped = time.monotonic()
        if not any(inst[1] != "physical" for inst in dump["insts"]):
            raise PictureError(f"{source_path} holds no placed cell")

        out = Path(options.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        partial = out.with_name(out.stem + ".partial.png")
        # A dense block compresses badly, so the picture is drawn again smaller until it fits.
        width = options.width
        for _ in range(4):
            partial.unlink(missing_ok=True)
            height, found = draw(dump, named, counts, options.halo, width, partial)
            if not partial.is_file():
                raise PictureError("klayout wrote no picture")
            size = partial.stat().st_size
            if size < SIZE_LIMIT:
                break
            width = int(width * 0.8)
        else:
            partial.unlink()
            raise PictureError(f"the picture stays over {SIZE_LIMIT // 1024} kB")
        partial.replace(out)
    except PictureError as error:
        print(f"picture: {error}", file=sys.stderr)
        return 1

    print(f"picture: {out} {width} x {height} px, {size / 1024:.0f} kB, dump {dumped - started:.1f} s, "
          f"total {time.monotonic() - started:.1f} s")
    if named is not None:
        print(f"picture: {len(found)} of {len(named)} changed names found in the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
