import concurrent.futures
import fnmatch
import gzip
import json
import os
import re
import statistics
import subprocess
import tempfile
from pathlib import Path

from teco import spef as spef_io
from teco.config import InputError
from teco.engine import choosable_masters

ROOT = Path(__file__).resolve().parent
DUMP_SCRIPT = ROOT / "tcl" / "dump.py"
PLACED = {"PLACED", "FIXED", "FIRM", "COVER", "LOCKED"}

# Stale SPEF bounds, as multiples of the block's own median capacitance per micron of routed wire.
# A net with the wrong wires or none differs by far more than the spread between layers.
CAP_RATIO_LOW = 0.2
CAP_RATIO_HIGH = 5.0
CAP_SLACK_FF = 0.5
FIT_MIN_UM = 5.0
SDC_FAULT = re.compile(r"^(Error|\[ERROR|.*\bnot found\b|.*\bunknown\b)", re.IGNORECASE)


# DUMP
def make_dump(config, folder):
    """Design dump of the start database, written by one openroad session."""
    path = Path(folder) / "dump.json"
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", str(DUMP_SCRIPT), str(config.odb), str(path)]
    if config.fillers:
        command += ["--fillers", *config.fillers]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800, cwd=folder)
    except FileNotFoundError:
        raise InputError("odb: openroad is not installed, so the database cannot be read") from None
    except subprocess.TimeoutExpired:
        raise InputError(f"odb {config.odb}: the dump timed out") from None
    if result.returncode != 0 or not path.is_file():
        lines = (result.stderr + result.stdout).strip().splitlines()
        raise InputError(f"odb {config.odb}: cannot be read ({' '.join(lines[-3:]) or 'no message'})")
    with open(path) as handle:
        return json.load(handle)


# PLACEMENT
def check_placement(config, dump):
    where = f"odb {config.odb}"
    fillers = set()
    for inst in dump["insts"]:
        flags = set(inst.get("flags", []))
        if "filler" in flags or any(fnmatch.fnmatchcase(inst["master"], glob) for glob in config.fillers):
            fillers.add(inst["name"])
    unplaced = sorted(inst["name"] for inst in dump["insts"] if str(inst.get("status", "")).upper() not in PLACED)
    if unplaced:
        raise InputError(f"{where}: cell {unplaced[0]} is unplaced" +
                         (f" ({len(unplaced)} cells in all)" if len(unplaced) > 1 else ""))
    overlap = find_overlap([inst for inst in dump["insts"] if inst["name"] not in fillers], dump["masters"])
    if overlap:
        raise InputError(f"{where}: cells {overlap[0]} and {overlap[1]} overlap")
    wired = 0
    for net in dump["nets"]:
        if "special" in net.get("flags", []) or len(net.get("pins", [])) < 2:
            continue
        places = {(pin.get("x"), pin.get("y")) for pin in net["pins"]}
        if net.get("length_um", 0.0) > 0.0:
            wired += 1
        elif len(places) > 1:
            raise InputError(f"{where}: net {net['name']} has no routed wire, so the database is not routed")
    if not wired:
        raise InputError(f"{where}: no net has routed wire, so the database is not routed")


def find_overlap(insts, masters):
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
    if not boxes:
        return None
    boxes.sort()

    # Bins of one row by a few cells, so a cell meets only its neighbors and the macros over it.
    # Of the overlaps, the one reported is the first in sorted order, as a scan along x finds it.
    bin_height = max(1, statistics.median_low(box[3] - box[1] for box in boxes))
    bin_width = max(1, 8 * statistics.median_low(box[2] - box[0] for box in boxes))
    bins = {}
    for index, (x0, y0, x1, y1, name) in enumerate(boxes):
        keys = [(column, row) for column in range(x0 // bin_width, (x1 - 1) // bin_width + 1)
                for row in range(y0 // bin_height, (y1 - 1) // bin_height + 1)]
        found = None
        for key in keys:
            for other_index in bins.get(key, ()):
                other = boxes[other_index]
                if other[2] > x0 and other[1] < y1 and other[3] > y0 and (found is None or other_index < found):
                    found = other_index
        if found is not None:
            return tuple(sorted((boxes[found][4], name)))
        for key in keys:
            bins.setdefault(key, []).append(index)
    return None


# LIBERTY
# Pin capacitance is an attribute of the pin group alone, so every match belongs to the last pin named.
LIBERTY_TOKENS = re.compile(
    r'\b(?P<kind>cell|pin|bus)\s*\(\s*"?(?P<name>[^")\s]+)"?\s*\)'
    r'|\bcapacitance\s*:\s*"?(?P<value>[-+\w.]+)'
    r'|\bcapacitive_load_unit\s*\(\s*(?P<unit>[\d.eE+-]+)\s*,\s*"?(?P<scale>\w+)"?\s*\)')
LOAD_UNITS = {"ff": 1.0, "pf": 1e3}


def read_liberty(path):
    """Cell names and input pin capacitance (fF) of one Liberty file."""
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"liberty {path}: cannot be read ({error})") from None
    cells = {}
    scale = 1.0
    cell = None
    pin = None
    for match in LIBERTY_TOKENS.finditer(text):
        kind = match.group("kind")
        if kind == "cell":
            cell = match.group("name")
            pin = None
            cells[cell] = {}
        elif kind in ("pin", "bus"):
            if cell is not None:
                pin = match.group("name")
                cells[cell].setdefault(pin, 0.0)
        elif match.group("unit"):
            scale = float(match.group("unit")) * LOAD_UNITS.get(match.group("scale").lower(), 1.0)
        elif pin is not None:
            try:
                cells[cell][pin] = float(match.group("value")) * scale
            except ValueError:
                raise InputError(f"liberty {path}: cell {cell} pin {pin} has capacitance "
                                 f"{match.group('value')}") from None
    if not cells:
        raise InputError(f"liberty {path}: holds no cell")
    return cells


class LibertyIndex:
    def __init__(self, config, jobs=1):
        self.cells = {}
        files = sorted({file for files in config.liberty.values() for file in files})
        if jobs > 1:
            with concurrent.futures.ProcessPoolExecutor(min(jobs, len(files))) as pool:
                tables = dict(zip(files, pool.map(read_liberty, files)))
        else:
            tables = {file: read_liberty(file) for file in files}
        for corner, corner_files in sorted(config.liberty.items()):
            merged = {}
            for file in corner_files:
                merged.update(tables[file])
            self.cells[corner] = merged

    def has(self, corner, master):
        return master in self.cells.get(corner, {})

    def pin_cap(self, corner, master, pin):
        pins = self.cells[corner].get(master, {})
        if pin not in pins and pin.endswith("]") and "[" in pin:
            return pins.get(pin[:pin.rindex("[")], 0.0)
        return pins.get(pin, 0.0)


def check_liberty(config, dump, liberty):
    physical = set()
    for name, master in dump["masters"].items():
        if master.get("physical") or any(fnmatch.fnmatchcase(name, glob) for glob in config.physical_only):
            physical.add(name)
    placed = sorted({inst["master"] for inst in dump["insts"]} - physical)
    for master in placed:
        for corner in sorted(config.liberty):
            if not liberty.has(corner, master):
                raise InputError(f"liberty.{corner}: placed master {master} has no Liberty cell at corner {corner}")
    for master in config.delay_masters + config.buffer_masters:
        if master not in dump["masters"]:
            raise InputError(f"masters: {master} is not a master of the database")
    for master in choosable_masters(dump, config):
        if master in physical:
            continue
        for corner in sorted(config.liberty):
            if not liberty.has(corner, master):
                raise InputError(f"liberty.{corner}: master {master}, which the engine may choose, "
                                 f"has no Liberty cell at corner {corner}")


# SPEF
CONN_LINES = re.compile(rb"^\*(D_NET|I|P)[ \t]+(\S+)[ \t]+(\S+)", re.M)


def spef_connections(spef):
    """Declared capacitance and connection names of every SPEF net, from one scan."""
    nets = {}
    current = None
    for match in CONN_LINES.finditer(spef._data):
        kind = match.group(1)
        token = match.group(2).decode()
        if kind == b"D_NET":
            current = spef.resolve(token)
            nets[current] = set()
            continue
        if current is None:
            continue
        if kind == b"P":
            nets[current].add(spef.resolve(token))
        else:
            parts = spef_io._split_last(token, spef.delimiter)
            if parts is None:
                raise InputError(f"spef {spef.path}: net {current} has pin {token} without {spef.delimiter}")
            nets[current].add(f"{spef.resolve(parts[0])}/{spef_io.canonical(parts[1])}")
    return nets


def database_nets(dump):
    """Signal nets with a driver and a load, and their connection names."""
    found = {}
    for net in dump["nets"]:
        if "special" in net.get("flags", []):
            continue
        pins = net.get("pins", [])
        drivers = [pin for pin in pins if (pin.get("inst") is not None and pin.get("dir") == "OUTPUT")
                   or (pin.get("inst") is None and pin.get("dir") == "INPUT")]
        if not drivers or len(pins) < 2:
            continue
        found[spef_io.canonical(net["name"])] = (
            {spef_io.canonical(pin["pin"]) if pin.get("inst") is None else
             f"{spef_io.canonical(pin['inst'])}/{spef_io.canonical(pin['pin'])}" for pin in pins},
            float(net.get("length_um", 0.0)))
    return found


def check_spef(config, dump):
    nets = database_nets(dump)
    for corner, path in sorted(config.spef.items()):
        where = f"spef.{corner} {path}"
        try:
            spef = spef_io.read(str(path))
        except (spef_io.SpefError, OSError) as error:
            raise InputError(f"{where}: {error}") from None
        try:
            connections = spef_connections(spef)
            for name in sorted(nets):
                if name not in connections:
                    raise InputError(f"{where}: net {name} has a driver and a load but no SPEF net")
                pins, _ = nets[name]
                if connections[name] != pins:
                    extra = sorted(connections[name] - pins)
                    missing = sorted(pins - connections[name])
                    detail = []
                    if extra:
                        detail.append(f"SPEF has {', '.join(extra[:3])} that the database lacks")
                    if missing:
                        detail.append(f"database has {', '.join(missing[:3])} that the SPEF lacks")
                    raise InputError(f"{where}: net {name} connections differ ({'; '.join(detail)})")
            check_capacitance(where, spef, nets)
        finally:
            spef.close()


def check_capacitance(where, spef, nets):
    ratios = []
    for name, (_, length) in sorted(nets.items()):
        if length >= FIT_MIN_UM:
            cap = spef.declared_cap(name)
            if cap > 0.0:
                ratios.append(cap / length)
    if not ratios:
        return
    per_um = statistics.median(ratios)
    for name, (_, length) in sorted(nets.items()):
        cap = spef.declared_cap(name)
        low = CAP_RATIO_LOW * per_um * length - CAP_SLACK_FF
        high = CAP_RATIO_HIGH * per_um * length + CAP_SLACK_FF
        if cap < low or cap > high:
            raise InputError(f"{where}: net {name} has {cap:.3f} fF for {length:.2f} um of routed wire, outside "
                             f"{max(low, 0.0):.3f} to {high:.3f} fF at the block's median {per_um:.4f} fF/um, "
                             f"so the SPEF is stale")


# SDC
SDC_SCRIPT = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {{{verilog}}}
link_design {{{top}}}
set ::clock_tree_built 1
foreach file {{{sdc}}} {{
    puts "@@sdc $file"
    if {{[catch {{read_sdc $file}} message]}} {{
        puts "@@error $message"
        exit 1
    }}
}}
puts "@@done"
exit 0
"""


def top_module(verilog):
    text = Path(verilog).read_text(errors="replace")
    modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)
    if not modules:
        raise InputError(f"verilog {verilog}: holds no module")
    used = set(re.findall(r"^\s*(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|\w+)\s*\(", text, re.M))
    tops = [name for name in modules if name not in used]
    return tops[-1] if tops else modules[-1]


def check_sdc_mode(config, mode, top, folder):
    corner = next(corner for scene_mode, corner in config.scenes if scene_mode == mode)
    files = config.sdc[mode]
    script = Path(folder) / f"sdc_{mode}.tcl"
    script.write_text(SDC_SCRIPT.format(libs=" ".join(str(file) for file in config.liberty[corner]),
                                        verilog=config.verilog, top=top,
                                        sdc=" ".join("{" + str(file) + "}" for file in files)))
    environment = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=1800, env=environment, cwd=folder)
    except FileNotFoundError:
        raise InputError(f"sdc.{mode}: sta is not installed, so the SDC cannot be checked") from None
    output = result.stdout
    if "@@sdc " not in output:
        lines = output.strip().splitlines()
        raise InputError(f"sdc.{mode}: the netlist or Liberty did not load ({' '.join(lines[-2:]) or 'no message'})")

    # Each message is charged to the file being read when it appeared
    where = f"sdc.{mode}"
    for line in output[output.index("@@sdc "):].splitlines():
        if line.startswith("@@sdc "):
            where = f"sdc.{mode} {line[6:].strip()}"
        elif line.startswith("@@error"):
            raise InputError(f"{where}: {line[8:].strip()}")
        elif SDC_FAULT.match(line) and not line.startswith("@@"):
            raise InputError(f"{where}: {line.strip()}")
    if result.returncode != 0 or "@@done" not in output:
        lines = output.strip().splitlines()
        raise InputError(f"{where}: the timer stopped ({' '.join(lines[-2:]) or 'no message'})")


def check_sdc(config, jobs=1):
    top = top_module(config.verilog)
    with tempfile.TemporaryDirectory(prefix="teco-sdc-") as folder:
        with concurrent.futures.ThreadPoolExecutor(max(1, min(jobs, len(config.sdc)))) as pool:
            futures = [pool.submit(check_sdc_mode, config, mode, top, folder) for mode in sorted(config.sdc)]
            for future in futures:
                future.result()


# ALL
def run_all(config, folder, jobs=1):
    """Every input check, in order; returns the dump and the Liberty index for the run."""
    # The SDC check needs nothing the others make, so its timer sessions run beside them. A failure
    # of an earlier check is still the one reported.
    with concurrent.futures.ThreadPoolExecutor(1) as aside:
        sdc = aside.submit(check_sdc, config, jobs)
        dump = make_dump(config, folder)
        check_placement(config, dump)
        liberty = LibertyIndex(config, jobs)
        check_liberty(config, dump, liberty)
        check_spef(config, dump)
        sdc.result()
    return dump, liberty
