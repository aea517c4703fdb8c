import json
import os
import shutil
import subprocess
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path
from types import SimpleNamespace

import pytest

from teco import config as config_io
from teco.engine import POWER_PINS, choosable_masters, family_of, split_master
from teco.workers import Worker, WorkerError, tcl_list, tcl_word

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "swap_arcs"
ARCS = CASE / "arcs.tcl"
TOP = "swap_arcs"
CORES = 3
SESSION_SECONDS = 300
TOLERANCE_PS = 0.01

# Scaffolding cells around each instance under test
DRIVER = "BUFx2_ASAP7_75t_R"
LOAD = "INVx1_ASAP7_75t_R"


# CASE SETTINGS
def case_settings():
    """Liberty, LEF and master rules of the case's configuration, read with the tool's own path rules.
    The full load needs the block, which is built from what these give."""
    path = CASE / "teco.toml"
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    where = f"configuration {path}"
    masters = table.get("masters", {})
    return SimpleNamespace(
        liberty={corner: config_io.files_of(where, f"liberty.{corner}", files, CASE)
                 for corner, files in sorted(table["liberty"].items())},
        lef=config_io.files_of(where, "lef", table["lef"], CASE),
        delay_masters=config_io.string_list(where, "masters.delay", masters.get("delay", [])),
        buffer_masters=config_io.string_list(where, "masters.buffer", masters.get("buffer", [])),
        families=config_io.string_list(where, "masters.families", masters.get("families", ["*"])),
        physical_only=config_io.string_list(where, "physical_only",
                                            table.get("physical_only", list(config_io.DEFAULT_PHYSICAL))))


def openroad(script, folder, name):
    """Runs one openroad session on a script; a failure or a time-out fails the test."""
    path = Path(folder) / f"{name}.tcl"
    path.write_text(script)
    try:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(path)],
                              capture_output=True, text=True, cwd=folder, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        pytest.fail(f"openroad session {name} did not end within {SESSION_SECONDS} s")
    (Path(folder) / f"{name}.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0 or "Error" in done.stdout + done.stderr:
        pytest.fail(f"openroad session {name} failed ({done.returncode}): {(done.stdout + done.stderr)[-2000:]}")
    return done


def per_corner(function, corners):
    with ThreadPoolExecutor(min(CORES, len(corners))) as executor:
        return dict(zip(corners, executor.map(function, corners)))


# MASTERS UNDER TEST
LISTING = """suppress_message STA 1212
foreach library {libraries} {{ read_liberty $library }}
source {arcs}
set out [open {result} w]
foreach cell [swap_arcs::cells] {{ puts $out $cell }}
close $out
"""


def liberty_cells(settings, corner, folder):
    """Every cell of one corner's Liberty as the timer reads it: pins with directions and whether it
    is a register."""
    result = Path(folder) / f"cells-{corner}.txt"
    openroad(LISTING.format(libraries=tcl_list(settings.liberty[corner]), arcs=tcl_word(ARCS),
                            result=tcl_word(result)), folder, f"cells-{corner}")
    cells = {}
    for line in result.read_text().splitlines():
        name, library, register, pins = parse_cell(line, corner)
        cells[name] = {"library": library, "register": register, "pins": pins}
    if not cells:
        pytest.fail(f"Liberty at {corner} gave no cell")
    return cells


def parse_cell(line, corner):
    words = line.replace("{", " ").replace("}", " ").split()
    if len(words) < 3 or words[2] not in ("0", "1") or len(words) % 2 == 0:
        pytest.fail(f"cell list at {corner}: unparsed line {line!r}")
    name, library, register = words[:3]
    pins = dict(zip(words[3::2], words[4::2]))
    return name, library, register == "1", pins


def signal_pins(cell):
    return {pin: direction.upper() for pin, direction in cell["pins"].items()
            if pin not in POWER_PINS and direction in ("input", "output", "tristate")}


def outputs(cell):
    return sorted(pin for pin, direction in signal_pins(cell).items() if direction != "INPUT")


def may_choose(settings, cells):
    """The engine's own rule for the masters it may place, applied to one corner's Liberty: each cell
    stands once as a placed instance, registers flagged as sinks."""
    dump = {"masters": {name: {"pins": {pin: {"dir": direction} for pin, direction in signal_pins(cell).items()}}
                        for name, cell in cells.items()},
            "insts": [{"name": name, "master": name, "flags": ["sink"] if cell["register"] else []}
                      for name, cell in sorted(cells.items())]}
    return set(choosable_masters(dump, settings))


def swap_pairs(masters, cells):
    """Every swap between multi-output masters that the engine may make: a Vt swap to each other
    flavor of the same cell, and a resize to each other size of the family in the same flavor."""
    pairs = []
    for source in sorted(masters):
        base, flavor = split_master(source)
        for target in sorted(masters - {source}):
            other_base, other_flavor = split_master(target)
            vt_swap = other_base == base and other_flavor != flavor
            resize = (other_flavor == flavor and family_of(target) is not None and family_of(target) == family_of(source)
                      and signal_pins(cells[target]) == signal_pins(cells[source]))
            if vt_swap or resize:
                pairs.append((source, target))
    return pairs


# BLOCK
def block(pairs, cells, masters_of):
    """Verilog netlist with one instance per pair, each at masters_of(pair): every input driven by a
    buffer from its own port, every output loaded by inverters and a wire."""
    ports, lines, nets = [], [], {}
    for index, pair in enumerate(pairs):
        inst = f"swap_{index}"
        pins = signal_pins(cells[pair[0]])
        connections = []
        for pin in sorted(pin for pin, direction in pins.items() if direction == "INPUT"):
            port, net, driver = f"{inst}_{pin}_in", f"{inst}_{pin}", f"{inst}_{pin}_drive"
            ports.append(("input", port))
            lines.append(f"  {DRIVER} {driver} (.A({port}), .Y({net}));")
            nets[port] = (("port", port), [(driver, "A")], 0.2)
            nets[net] = ((driver, "Y"), [(inst, pin)], 0.4 + 0.1 * (index % 3))
            connections.append(f".{pin}({net})")
        for rank, pin in enumerate(outputs(cells[pair[0]])):
            net = f"{inst}_{pin}"
            loads = []
            for count in range(rank + 1):
                load, port = f"{inst}_{pin}_load{count}", f"{inst}_{pin}_out{count}"
                ports.append(("output", port))
                lines.append(f"  {LOAD} {load} (.A({net}), .Y({port}));")
                nets[port] = ((load, "Y"), [("port", port)], 0.2)
                loads.append((load, "A"))
            nets[net] = ((inst, pin), loads, 0.7 + 0.5 * rank + 0.15 * (index % 4))
            connections.append(f".{pin}({net})")
        lines.insert(0, f"  {masters_of(pair)} {inst} ({', '.join(connections)});")
    wires = sorted(net for net in nets if net not in {port for _, port in ports})
    text = [f"// Written by tests/unit/test_swap_arcs.py", f"module {TOP} ({', '.join(port for _, port in ports)});"]
    text += [f"  {direction} {port};" for direction, port in ports]
    text += [f"  wire {net};" for net in wires]
    return "\n".join(text + sorted(lines) + ["endmodule", ""]), nets


def spef(nets):
    """One RC network a net: the driver to a wire node, the node to every load, the wire's
    capacitance on the node."""
    text = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{TOP}"', '*DATE ""', '*VENDOR ""',
            '*PROGRAM "tests/unit/test_swap_arcs.py"', '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /",
            "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]

    def node(pin):
        return pin[1] if pin[0] == "port" else f"{pin[0]}:{pin[1]}"

    for net, (driver, loads, wire_ff) in sorted(nets.items()):
        text += [f"*D_NET {net} {wire_ff:.4f}", "*CONN"]
        for pin, is_driver in [(driver, True)] + [(load, False) for load in loads]:
            if pin[0] == "port":
                text.append(f"*P {pin[1]} {'I' if is_driver else 'O'}")
            else:
                text.append(f"*I {node(pin)} {'O' if is_driver else 'I'}")
        text += ["*CAP", f"1 {net}:1 {wire_ff:.4f}", "*RES", f"1 {node(driver)} {net}:1 0.05"]
        text += [f"{count + 2} {net}:1 {node(load)} 0.03" for count, load in enumerate(loads)]
        text += ["*END", ""]
    return "\n".join(text)


DATABASE = """foreach lef {lefs} {{ read_lef $lef }}
read_verilog {netlist}
link_design {top}
write_db {odb}
"""


# FRESH SESSION
FRESH = """suppress_message STA 1212
foreach lef {lefs} {{ read_lef $lef }}
foreach library {libraries} {{ read_liberty $library }}
read_verilog {netlist}
link_design {top}
read_spef {spef}
source {sdc}
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ps -capacitance fF -resistance kohm
source {arcs}
set out [open {result} w]
puts $out [swap_arcs::arcs {insts}]
close $out
"""


def fresh_arcs(settings, corner, folder, netlist, insts):
    """Arcs from a new openroad session that reads the netlist as written, at one corner. Replies go
    through a file, since openroad's standard output garbles long lines."""
    result = Path(folder) / f"fresh-{corner}.json"
    openroad(FRESH.format(lefs=tcl_list(settings.lef), libraries=tcl_list(settings.liberty[corner]),
                          netlist=tcl_word(netlist), top=TOP, spef=tcl_word(Path(folder) / f"{TOP}.spef"),
                          sdc=tcl_word(CASE / f"{TOP}.sdc"), arcs=tcl_word(ARCS), result=tcl_word(result),
                          insts=tcl_list(insts)), folder, f"fresh-{corner}")
    return json.loads(result.read_text())


# WORKER SESSION
def worker_arcs(config, corner, folder, insts, swaps):
    """Arcs the tool's worker times at load, in a trial of every swap, after its undo, and once the
    same swaps are committed."""
    worker = Worker(f"func:{corner}", config.odb, config.liberty[corner], config.sdc["func"], config.spef[corner],
                    "func", corner, fillers=config.fillers, log_path=Path(folder) / f"worker-{corner}.log",
                    load_seconds=SESSION_SECONDS, request_seconds=SESSION_SECONDS, threads=1)
    query = f"swap_arcs::arcs {tcl_list(insts)}"
    found = {}
    try:
        worker.wait_loaded()
        worker.call(f"source {tcl_word(ARCS)}")
        found["load"] = worker.call(query)
        worker.call("eco::begin trial")
        for inst, master in swaps:
            worker.call(f"eco::swap {inst} {master}")
        found["trial"] = worker.call(query)
        worker.call("eco::undo")
        found["undo"] = worker.call(query)
        worker.call("eco::begin commit")
        for inst, master in swaps:
            worker.call(f"eco::swap {inst} {master}")
        worker.call("eco::commit")
        found["commit"] = worker.call(query)
    except WorkerError as error:
        pytest.fail(f"worker at {corner}: {error}")
    finally:
        worker.close()
    return found


# COMPARISON
def differences(ours, theirs):
    """Arcs on which two sessions disagree: a missing arc, another table's cell, or a delay or slew
    more than the tolerance apart."""
    found = []
    for key in sorted(set(ours) | set(theirs)):
        if key not in ours or key not in theirs:
            found.append((key, "arc", "missing" if key not in ours else "present",
                          "missing" if key not in theirs else "present", float("inf")))
            continue
        one, other = ours[key], theirs[key]
        for field in sorted(set(one) | set(other)):
            first, second = one.get(field), other.get(field)
            if isinstance(first, float) and isinstance(second, float):
                if abs(first - second) > TOLERANCE_PS:
                    found.append((key, field, first, second, abs(first - second)))
            elif first != second:
                found.append((key, field, first, second, float("inf")))
    return found


@pytest.fixture(scope="module")
def swapped(tmp_path_factory):
    if not shutil.which("openroad"):
        pytest.fail("openroad is not on the path")
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME must point at the flow with the ASAP7 platform")
    folder = tmp_path_factory.mktemp("swap_arcs")
    started = time.monotonic()
    settings = case_settings()
    corners = sorted(settings.liberty)

    # Multi-output masters the engine may choose
    cells = per_corner(lambda corner: liberty_cells(settings, corner, folder), corners)
    chosen = {corner: {name for name in may_choose(settings, cells[corner]) if name in cells[corner]
                       and len(outputs(cells[corner][name])) > 1} for corner in corners}
    masters = set().union(*chosen.values())
    for corner in corners:
        for name in sorted(masters - chosen[corner]):
            pytest.fail(f"multi-output master {name} has no Liberty cell at {corner}, or another pin list there")
    if not masters:
        pytest.fail("the Liberty and the master rules give no multi-output master that the engine may choose")
    pairs = swap_pairs(masters, cells[corners[0]])
    if not pairs:
        pytest.fail(f"no swap between the multi-output masters {sorted(masters)}")

    # Netlists before and after the swaps, with their parasitics and database
    before, nets = block(pairs, cells[corners[0]], lambda pair: pair[0])
    after, _ = block(pairs, cells[corners[0]], lambda pair: pair[1])
    (folder / "before.v").write_text(before)
    (folder / "after.v").write_text(after)
    (folder / f"{TOP}.spef").write_text(spef(nets))
    openroad(DATABASE.format(lefs=tcl_list(settings.lef), netlist=tcl_word(folder / "before.v"), top=TOP,
                             odb=tcl_word(folder / f"{TOP}.odb")), folder, "database")

    # The case's configuration as the tool loads it
    previous = os.environ.get("TECO_SWAP_ARCS")
    os.environ["TECO_SWAP_ARCS"] = str(folder)
    try:
        config = config_io.load(CASE / "teco.toml")
    finally:
        if previous is None:
            del os.environ["TECO_SWAP_ARCS"]
        else:
            os.environ["TECO_SWAP_ARCS"] = previous
    assert config.liberty == settings.liberty and config.families == settings.families

    # Worker sessions, then fresh sessions, three at a time
    insts = [f"swap_{index}" for index in range(len(pairs))]
    swaps = [(inst, target) for inst, (_, target) in zip(insts, pairs)]
    workers = per_corner(lambda corner: worker_arcs(config, corner, folder, insts, swaps), corners)
    fresh = per_corner(lambda corner: fresh_arcs(settings, corner, folder, folder / "after.v", insts), corners)
    seconds = time.monotonic() - started
    print(f"{len(masters)} multi-output masters {sorted(masters)}, {len(pairs)} swaps, corners {corners}, {seconds:.1f} s")
    return SimpleNamespace(masters=masters, pairs=dict(zip(insts, pairs)), corners=corners, workers=workers,
                           fresh=fresh, seconds=seconds)


def explain(swapped, rows, limit=24):
    """One line an arc that differs, worst first: the table it was timed with and its late delay in
    both sessions, with the largest difference of any figure."""
    arcs = {}
    for corner, phase, (key, field, ours, theirs, gap) in rows:
        entry = arcs.setdefault((corner, phase, key), {"gap": 0.0, "fields": []})
        entry["fields"].append(field)
        if gap != float("inf"):
            entry["gap"] = max(entry["gap"], gap)
        elif field == "arc":
            entry["gap"] = float("inf")
    lines = []
    for (corner, phase, key), entry in sorted(arcs.items(), key=lambda item: (-item[1]["gap"], item[0])):
        inst, arc = key.split("|", 1)
        source, target = swapped.pairs[inst]
        ours = swapped.workers[corner][phase].get(key, {})
        theirs = swapped.fresh[corner].get(key, {}) if phase != "undo" else swapped.workers[corner]["load"].get(key, {})
        lines.append(f"{corner} {phase} {inst} {source} -> {target} arc {arc}: table {ours.get('table_cell')} "
                     f"against {theirs.get('table_cell')}, late delay {ours.get('graph_max')} against "
                     f"{theirs.get('graph_max')} ps, largest difference {entry['gap']:.3f} ps "
                     f"({', '.join(sorted(entry['fields']))})")
    return f"{len(arcs)} arcs differ\n" + "\n".join(lines[:limit])


# TESTS
def test_every_multi_output_master_has_a_swap_in_each_direction(swapped):
    assert swapped.masters
    pairs = set(swapped.pairs.values())
    assert {source for source, _ in pairs} == swapped.masters
    for source, target in pairs:
        assert (target, source) in pairs


@pytest.mark.parametrize("phase", ["trial", "commit"])
def test_swapped_arcs_equal_a_fresh_session(swapped, phase):
    rows = []
    for corner in swapped.corners:
        found = differences(swapped.workers[corner][phase], swapped.fresh[corner])
        rows += [(corner, phase, row) for row in found]
        timed = {key.split("|")[0] for key in swapped.fresh[corner]}
        assert timed == set(swapped.pairs), f"fresh session at {corner} has no arc on {set(swapped.pairs) - timed}"
    print(explain(swapped, rows, len(rows)))
    assert not rows, explain(swapped, rows)


def test_undone_swap_gives_back_the_loaded_arcs(swapped):
    rows = []
    for corner in swapped.corners:
        found = differences(swapped.workers[corner]["undo"], swapped.workers[corner]["load"])
        rows += [(corner, "undo", row) for row in found]
    assert not rows, explain(swapped, rows)
