import argparse
import bisect
import collections
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asap7_libs  # noqa: E402
import block as block_file  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HELD_STATUSES = {"FIRM", "FIXED", "COVER", "LOCKED"}
# Net kinds, the first that applies wins
KINDS = ("clock net", "dont-touch net", "macro pin", "port", "register output", "held driver", "changeable")
HOLD_BINS = list(range(-40, 64, 4))
HOLD_THRESHOLDS = (0, 4, 8, 12, 16, 20, 24, 28, 32, 40, 48)
SLEW_THRESHOLDS = (20, 30, 40, 50, 60, 70, 80, 100, 120, 160, 200, 320)
CAP_THRESHOLDS = (1, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10, 15, 20)
CHECK_LINE = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$")

# DATABASE
DATABASE_SCRIPT = r"""
import json
import sys
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = tech.getDB().getChip().getBlock()
core = block.getCoreArea()
rows = []
site = None
for row in block.getRows():
    x, y = row.getOrigin()
    site = site or row.getSite()
    rows.append([row.getName(), x, x + row.getSiteCount() * row.getSite().getWidth(), y])
macros = []
insts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    x, y = inst.getLocation()
    if master.isBlock():
        box = inst.getBBox()
        halo = inst.getHalo()
        macros.append([inst.getName(), master.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                       None if halo is None else [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()]])
    insts[inst.getName()] = [master.getName(), x, y, inst.getPlacementStatus(), master.getHeight(),
                             bool(inst.isDoNotTouch()), bool(master.isBlock())]
nets = [net.getName() for net in block.getNets() if net.isDoNotTouch()]
with open(sys.argv[2], "w") as handle:
    json.dump({"dbu": block.getDbUnitsPerMicron(), "core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()],
               "site": [site.getWidth(), site.getHeight()], "rows": rows, "macros": macros, "insts": insts,
               "dont_touch_nets": nets}, handle)
"""


def read_database(odb, folder):
    script = Path(folder) / "database.py"
    script.write_text(DATABASE_SCRIPT)
    out = Path(folder) / "database.json"
    result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", str(script), str(odb), str(out)],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not out.is_file():
        lines = (result.stdout + result.stderr).strip().splitlines()
        raise RuntimeError(f"openroad could not read {odb}: {' '.join(lines[-3:])}")
    database = json.loads(out.read_text())
    # The database escapes brackets in names; the netlist's reader does not
    database["insts"] = {plain(name): value for name, value in database["insts"].items()}
    database["dont_touch_nets"] = [plain(name) for name in database["dont_touch_nets"]]
    for macro in database["macros"]:
        macro[0] = plain(macro[0])
    return database


def plain(name):
    return name.replace("\\", "")


# TIMING
SCENE_SCRIPT = r"""
foreach lib {LIBS} { read_liberty $lib }
read_verilog {NETLIST}
link_design {TOP}

# SPEF first and again after the SDC, as the judge's table reads it
proc read_parasitics {} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} {SPEF}] 1]
  if {$divider ne ""} { sta::set_path_divider $divider }
  read_spef {SPEF}
  sta::set_path_divider /
}
read_parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) {MODE}
set ::env(SIGNOFF_CORNER) {CORNER}
set ::SIGNOFF_MODE {MODE}
set ::SIGNOFF_CORNER {CORNER}
cd {ROOT}
foreach sdc_file {SDC} { source $sdc_file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

set out [open {OUT} w]

# JUDGE'S COUNTS
puts $out "C\thold\t[sta::endpoint_violation_count min]"
foreach {key check} {slew max_slew cap max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$check -violators -max_count 1000000 -no_line_splits
  set text [sta::redirect_string_end]
  puts $out "C\t$key\t[regexp -all -line {\(VIOLATED\)\s*$} $text]"
  foreach line [split $text "\n"] { puts $out "V$key\t$line" }
}

# HOLD PATH ENDS
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
foreach end $ends {
  set clock [$end target_clk]
  set name [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
  # Path slack is in seconds
  puts $out "E\t[get_full_name [$end pin]]\t[expr {[$end slack] * 1e12}]\t$name\t[$end check_role]"
}

# EVERY PIN WITH A LIMIT
foreach {key check} {S max_slew P max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$check -max_count 100000000 -no_line_splits
  foreach line [split [sta::redirect_string_end] "\n"] { puts $out "$key\t$line" }
}

# CONNECTIONS
foreach cell [all_registers -cells] { puts $out "R\t[get_full_name $cell]" }
foreach net [get_nets *] {
  set clock 0
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::is_clock $pin]} { set clock 1 }
    lappend pins "[get_full_name $pin]:[get_property $pin direction]"
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend pins "[get_full_name $port]:port_[get_property $port direction]"
  }
  puts $out "N\t[get_full_name $net]\t$clock\t[join $pins { }]"
}

# DONT-TOUCH LIST
# Each pattern and, where an inverter drives its net, the inverter's input net, as the flow marks them
foreach pattern {PATTERNS} {
  set nets [get_nets -quiet $pattern]
  if {![llength $nets]} { error "no net matches the dont-touch pattern $pattern" }
  foreach net $nets {
    puts $out "T\t$pattern\t[get_full_name $net]"
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_property [get_lib_cells -of_objects $cell] is_inverter]} {
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          puts $out "T\t$pattern\t[get_full_name [get_nets -of_objects $input]]"
        }
      }
    }
  }
}
close $out
puts "@@ done"
"""


def run_scene(args, top, macros, mode, sdc_files, corner, spef, patterns, folder):
    out = folder / f"{mode}_{corner}.tsv"
    replace = {"{LIBS}": "{" + " ".join(asap7_libs.libs(corner, macros)) + "}",
               "{NETLIST}": str(Path(args.netlist).resolve()), "{TOP}": top, "{MODE}": mode, "{CORNER}": corner,
               "{SDC}": "{" + " ".join("{" + str(Path(file).resolve()) + "}" for file in sdc_files) + "}",
               "{SPEF}": str(Path(spef).resolve()), "{OUT}": str(out), "{ROOT}": str(ROOT),
               "{PATTERNS}": "{" + " ".join("{" + pattern + "}" for pattern in patterns) + "}"}
    script = SCENE_SCRIPT
    for key, value in replace.items():
        script = script.replace(key, value)
    tcl = folder / f"{mode}_{corner}.tcl"
    tcl.write_text(script)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(tcl)], capture_output=True, text=True,
                            timeout=3600)
    log = folder / f"{mode}_{corner}.log"
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if errors or "@@ done" not in result.stdout:
        raise RuntimeError(f"sta failed for {mode} {corner}: {(errors or ['no end mark'])[0]} (see {log})")
    return parse_scene(out)


def parse_scene(path):
    scene = {"counts": {}, "ends": {}, "slew": {}, "cap": {}, "violators": {"slew": {}, "cap": {}},
             "registers": set(), "nets": {}, "pin_net": {}, "dont_touch": collections.defaultdict(set)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, rest = line.partition("\t")
        if key == "C":
            name, value = rest.split("\t")
            scene["counts"][name] = int(value)
        elif key == "E":
            pin, slack, clock, role = rest.split("\t")
            slack = float(slack)
            if pin not in scene["ends"] or slack < scene["ends"][pin][0]:
                scene["ends"][pin] = (slack, clock, role)
        elif key in ("S", "P", "Vslew", "Vcap"):
            text = rest.strip()
            if not text or text in ("max slew", "max capacitance") or text.startswith(("Pin ", "---")):
                continue
            match = CHECK_LINE.match(text)
            if not match:
                raise RuntimeError(f"{path} line {number}: unparsed check line {text!r}")
            pin, limit, value, _, _ = match.groups()
            table = scene["violators"][key[1:]] if key.startswith("V") else scene["slew" if key == "S" else "cap"]
            table[pin] = (float(limit), float(value))
        elif key == "R":
            scene["registers"].add(rest)
        elif key == "N":
            net, clock, pins = rest.split("\t")
            members = []
            for item in pins.split():
                pin, _, direction = item.rpartition(":")
                members.append((pin, direction))
                scene["pin_net"][pin] = net
            scene["nets"][net] = (clock == "1", members)
        elif key == "T":
            pattern, net = rest.split("\t")
            scene["dont_touch"][pattern].add(net)
        else:
            raise RuntimeError(f"{path} line {number}: unknown record {line[:60]!r}")
    for name in ("hold", "slew", "cap"):
        if name not in scene["counts"]:
            raise RuntimeError(f"{path}: no {name} count")
    return scene


# CLASSIFICATION
def instance_of(pin):
    inst, slash, _ = pin.rpartition("/")
    return inst if slash else None


class Design:
    def __init__(self, database, scenes, halo):
        self.database = database
        self.halo = halo
        first = scenes[0]
        self.nets = {net: members for net, (_, members) in first["nets"].items()}
        self.pin_net = first["pin_net"]
        self.registers = first["registers"]
        self.clock_nets = {net for scene in scenes for net, (clock, _) in scene["nets"].items() if clock}
        listed = set().union(*first["dont_touch"].values()) if first["dont_touch"] else set()
        self.listed_dont_touch = listed
        self.dont_touch_nets = listed | set(database["dont_touch_nets"])
        self.row_height = database["site"][1]
        self.inst_nets = collections.defaultdict(set)
        for net, members in self.nets.items():
            for pin, _ in members:
                inst = instance_of(pin)
                if inst is not None:
                    self.inst_nets[inst].add(net)
        self.held_nets = self.clock_nets | self.dont_touch_nets
        self.segments = self.row_segments()

    def inst(self, name):
        return self.database["insts"].get(name)

    def is_macro(self, name):
        entry = self.inst(name)
        return bool(entry and entry[6])

    def driver(self, net):
        for pin, direction in self.nets.get(net, ()):
            if direction in ("output", "port_input"):
                return pin, direction
        return None, None

    def changeable(self, name):
        """A cell that the engine may resize: placed, one row high, off the clock tree and every
        dont-touch net, and not a register."""
        entry = self.inst(name)
        if entry is None or entry[6] or entry[5] or entry[3] in HELD_STATUSES or entry[4] > self.row_height:
            return False
        if name in self.registers:
            return False
        return not self.inst_nets[name] & self.held_nets

    def net_kind(self, net):
        if net in self.clock_nets:
            return "clock net"
        if net in self.dont_touch_nets:
            return "dont-touch net"
        members = self.nets.get(net, ())
        if any(instance_of(pin) and self.is_macro(instance_of(pin)) for pin, _ in members):
            return "macro pin"
        if any(direction.startswith("port_") for _, direction in members):
            return "port"
        pin, _ = self.driver(net)
        inst = instance_of(pin) if pin else None
        if inst is None:
            return "held driver"
        if inst in self.registers:
            return "register output"
        return "changeable" if self.changeable(inst) else "held driver"

    def endpoint_kind(self, pin):
        inst = instance_of(pin)
        if inst is None:
            return "port"
        if self.is_macro(inst):
            return "macro"
        if inst in self.registers:
            return "register"
        return "other"

    # ROWS
    def row_segments(self):
        """Each placement row with how many of its ends face a macro within the halo, by level."""
        database = self.database
        core = database["core"]
        site = database["site"][0]
        by_level = collections.defaultdict(list)
        for name, x0, x1, y in database["rows"]:
            left_cut = right_cut = False
            for macro in database["macros"]:
                _, _, mx0, my0, mx1, my1, halo = macro
                left, bottom, right, top = halo if halo else self.halo
                if y + self.row_height <= my0 - bottom or y >= my1 + top:
                    continue
                # An end inside the core that stops at most a halo and two sites short of the macro
                if x1 < core[2] and 0 <= mx0 - x1 <= left + 2 * site:
                    right_cut = True
                if x0 > core[0] and 0 <= x0 - mx1 <= right + 2 * site:
                    left_cut = True
            by_level[y].append((x0, x1, name, int(left_cut) + int(right_cut)))
        for rows in by_level.values():
            rows.sort()
        return by_level

    def row_of(self, inst):
        entry = self.inst(inst)
        if entry is None:
            return None, 0
        _, x, y = entry[:3]
        rows = self.segments.get(y, [])
        index = bisect.bisect_right(rows, (x, float("inf"))) - 1
        if index >= 0 and rows[index][0] <= x < rows[index][1]:
            return rows[index][2], rows[index][3]
        return None, 0


# FIGURES
def hold_figures(design, scene, margin):
    ends = []
    for pin, (slack, clock, role) in scene["ends"].items():
        inst = instance_of(pin)
        kind = design.endpoint_kind(pin)
        row, cut = design.row_of(inst) if kind == "register" else (None, 0)
        net = design.pin_net.get(pin)
        entry = design.inst(inst) if inst else None
        dont_touch = bool(net in design.dont_touch_nets or (entry and entry[5]))
        ends.append({"pin": pin, "slack": round(slack, 3), "clock": clock, "kind": kind, "check": role, "row": row,
                     "halo_cut": cut > 0, "between_halos": cut == 2, "dont_touch": dont_touch, "net": net})
    failing = [end for end in ends if end["slack"] < 0]
    below = [end for end in ends if end["slack"] < margin]
    return {"ends": ends, "failing": len(failing), "below_margin": len(below), "judge_count": scene["counts"]["hold"]}


def limit_figures(design, scene, violators=False):
    """Worst pin of every net against its slew limit and the driver against its capacitance limit,
    from every pin with a limit or from the timer's violator reports."""
    nets = {}
    for key in ("slew", "cap"):
        for pin, (limit, value) in (scene["violators"][key] if violators else scene[key]).items():
            net = design.pin_net.get(pin)
            if net is None:
                # An output left open, such as a dummy clock load's, is checked on no net
                if value > limit:
                    raise RuntimeError(f"pin {pin} on no net is over its {key} limit")
                continue
            entry = nets.setdefault(net, {"kind": design.net_kind(net)})
            worst = entry.get(key)
            if worst is None or value - limit > worst[1] - worst[0]:
                entry[key] = (limit, value, pin)
    return nets


def cumulative(values, thresholds, below):
    values = sorted(values)
    if below:
        return [bisect.bisect_left(values, threshold) for threshold in thresholds]
    return [len(values) - bisect.bisect_right(values, threshold) for threshold in thresholds]


def histogram(values, bins):
    counts = [0] * (len(bins) + 1)
    for value in values:
        counts[bisect.bisect_right(bins, value)] += 1
    return counts


# REPORT
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = lambda row: "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |"
    return "\n".join([line(header), "|" + "|".join("-" * (width + 2) for width in widths) + "|"]
                     + [line(row) for row in rows]) + "\n"


def report(args, block, design, figures, limits, violators, margin):
    lines = [f"<!-- written by flow/overlay_histograms.py --block {block_file.relative(block.path)} -->", "",
             f"# Hold, slew and capacitance histograms of {block.top}", "",
             f"Block file {block_file.relative(block.path)}; SDC read per mode: "
             + "; ".join(f"{mode} {' then '.join(block.sdc_files(mode))}" for mode in block.modes) + ".", "",
             f"Netlist {args.netlist}, database {args.odb}.", "",
             f"Row segments: {sum(len(rows) for rows in design.segments.values())}, of which "
             f"{sum(1 for rows in design.segments.values() for row in rows if row[3])} end at a macro's halo and "
             f"{sum(1 for rows in design.segments.values() for row in rows if row[3] == 2)} lie between two.", ""]

    # VIOLATIONS
    lines += ["## Violations as judged", ""]
    rows = []
    for scene, entry in figures.items():
        ends = entry["hold"]["ends"]
        failing = [end for end in ends if end["slack"] < 0]
        clocks = collections.Counter(end["clock"] for end in failing)
        kinds = collections.Counter(f"{end['kind']} {end['check']}" for end in failing)
        rows.append([scene, entry["hold"]["failing"], entry["hold"]["below_margin"],
                     " ".join(f"{name} {count}" for name, count in sorted(clocks.items())) or "-",
                     " ".join(f"{name} {count}" for name, count in sorted(kinds.items())) or "-",
                     sum(1 for end in failing if end["halo_cut"]), sum(1 for end in failing if end["between_halos"]),
                     sum(1 for end in failing if end["dont_touch"]),
                     entry["counts"]["slew"], entry["counts"]["cap"]])
    lines.append(table(["scene", "hold < 0", f"hold < {margin:g} ps", "by capture clock", "by endpoint",
                        "halo-cut rows", "between halos", "dont-touch", "slew", "cap"], rows))

    rows = []
    for key, title in (("slew", "max slew"), ("cap", "max capacitance")):
        for scene, entry in figures.items():
            kinds = collections.Counter(net["kind"] for net in violators[scene].values() if key in net)
            rows.append([title, scene] + [kinds.get(kind, 0) for kind in KINDS])
    lines += ["Nets with a pin in the timer's violator report, by kind (the slew and cap columns above count "
              "pins):", "", table(["check", "scene"] + list(KINDS), rows)]
    rows = [[scene, key, len(items), f"{items[-1][0]:.2f}", items[-1][1]]
            for scene, entry in figures.items() for key, items in entry["unlisted"].items() if items]
    if rows:
        lines += ["Pins over a limit in the full report that the violator report leaves out:", "",
                  table(["scene", "check", "pins", "largest excess", "pin"], rows)]

    rows = []
    for scene, entry in figures.items():
        below = [end for end in entry["hold"]["ends"] if end["slack"] < margin]
        groups = collections.Counter((end["clock"], end["kind"], end["dont_touch"], end["slack"] < 0) for end in below)
        rows += [[scene, clock, kind, "yes" if dont_touch else "no", "below 0" if failing else f"0 to {margin:g}",
                  count] for (clock, kind, dont_touch, failing), count in sorted(groups.items())]
    lines += [f"Hold endpoints below {margin:g} ps:", "",
              table(["scene", "clock", "endpoint", "dont-touch", "slack", "count"], rows)]

    worst = {}
    for scene, entry in figures.items():
        for end in entry["hold"]["ends"]:
            if end["dont_touch"] and end["slack"] < margin and end["slack"] < worst.get(end["pin"], (margin,))[0]:
                worst[end["pin"]] = (end["slack"], scene, end["net"])
    failing = sum(1 for item in worst.values() if item[0] < 0)
    lines += [f"Dont-touch endpoints below {margin:g} ps in some scene, {failing} of them below zero:", "",
              table(["endpoint", "D net", "worst slack ps", "scene"],
                    [[pin, net, f"{slack:.1f}", scene] for pin, (slack, scene, net) in sorted(worst.items())])]

    # HOLD
    lines += ["## Hold slack of register endpoints by capture clock", "",
              "Cumulative: endpoints with slack below each value in ps. A raise of the hold uncertainty by "
              "R ps fails those below R and puts those below R plus the margin under the margin.", ""]
    for scene, entry in figures.items():
        ends = [end for end in entry["hold"]["ends"] if end["kind"] == "register"]
        rows = []
        for clock in sorted({end["clock"] for end in ends}):
            group = [end for end in ends if end["clock"] == clock]
            for label, members in (("all", group), ("halo-cut rows", [end for end in group if end["halo_cut"]]),
                                   ("between halos", [end for end in group if end["between_halos"]]),
                                   ("dont-touch", [end for end in group if end["dont_touch"]])):
                rows.append([clock, label, len(members)]
                            + cumulative([end["slack"] for end in members], HOLD_THRESHOLDS, True))
        others = collections.Counter(end["kind"] for end in entry["hold"]["ends"] if end["kind"] != "register")
        for kind, count in sorted(others.items()):
            members = [end for end in entry["hold"]["ends"] if end["kind"] == kind]
            rows.append([f"({kind} endpoints)", "all", count]
                        + cumulative([end["slack"] for end in members], HOLD_THRESHOLDS, True))
        lines += [f"### {scene}", "",
                  table(["clock", "endpoints", "count"] + [f"< {value}" for value in HOLD_THRESHOLDS], rows)]
        rows = []
        for clock in sorted({end["clock"] for end in ends}):
            counts = histogram([end["slack"] for end in ends if end["clock"] == clock], HOLD_BINS)
            rows.append([clock] + counts)
        labels = [f"< {HOLD_BINS[0]}"] + [f"{low}..{high}" for low, high in zip(HOLD_BINS, HOLD_BINS[1:])] \
            + [f">= {HOLD_BINS[-1]}"]
        keep = [index for index in range(len(labels)) if any(row[index + 1] for row in rows)]
        lines += ["Histogram, 4 ps bins:", "",
                  table(["clock"] + [labels[index] for index in keep],
                        [[row[0]] + [row[index + 1] for index in keep] for row in rows])]

    # SLEW AND CAPACITANCE
    lines += ["## Slew and capacitance by net kind", "",
              "Nets whose worst pin slew (ps), or whose driver's load (fF), is above each value, the worst of "
              "both modes at each corner. Max is the largest on any net of the kind. Only pins with a limit "
              "count, and an SRAM or port pin has a slew limit only where an SDC sets one.", ""]
    for corner in block.corners:
        scenes = [f"{mode}/{corner}" for mode in block.modes]
        worst = {}
        for scene in scenes:
            for net, entry in limits[scene].items():
                slot = worst.setdefault(net, {"kind": entry["kind"]})
                for key in ("slew", "cap"):
                    if key in entry and (key not in slot or entry[key][1] > slot[key][1]):
                        slot[key] = entry[key]
        for key, thresholds, unit in (("slew", SLEW_THRESHOLDS, "ps"), ("cap", CAP_THRESHOLDS, "fF")):
            rows = []
            for kind in KINDS:
                values = [entry[key][1] for entry in worst.values() if entry["kind"] == kind and key in entry]
                ratios = [entry[key][1] / entry[key][0] for entry in worst.values()
                          if entry["kind"] == kind and key in entry and entry[key][0] > 0]
                rows.append([kind, len(values)] + cumulative(values, thresholds, False)
                            + [f"{max(values):.1f}" if values else "-", f"{max(ratios):.2f}" if ratios else "-"])
            lines += [f"### {corner}, {'slew' if key == 'slew' else 'capacitance'} ({unit})", "",
                      table(["kind", "nets"] + [f"> {value:g}" for value in thresholds] + ["max", "max / limit"],
                            rows)]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="block file, which gives the top, the modes with each "
                        "mode's SDC and overlay, and the corners")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", required=True, help="CORNER=SPEF")
    parser.add_argument("--dont-touch", required=True, help="the block's list of dont-touch net patterns")
    parser.add_argument("--halo", nargs=2, type=float, default=(2.0, 2.0), metavar=("X_UM", "Y_UM"),
                        help="macro halo where the database holds none, as the flow cut the rows")
    parser.add_argument("--hold-margin", type=float, default=12.0, help="the tool's hold margin in ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    try:
        block = block_file.load(args.block)
    except block_file.BlockError as error:
        parser.error(str(error))
    spefs = dict(item.split("=", 1) for item in args.spef)
    if sorted(spefs) != sorted(block.corners):
        parser.error(f"SPEF for {' '.join(sorted(spefs))}, but the block's corners are {' '.join(block.corners)}")
    for path in [args.odb, args.netlist, args.dont_touch, *spefs.values()]:
        if not Path(path).is_file():
            parser.error(f"{path} not found")
    if not os.environ.get("SIGNOFF_SDC_TCL"):
        signoff = shutil.which("signoff")
        if signoff:
            os.environ["SIGNOFF_SDC_TCL"] = str(Path(signoff).resolve().parent.parent / "sdc.tcl")
    patterns = [line.split("#")[0].strip() for line in Path(args.dont_touch).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    if not patterns:
        parser.error(f"{args.dont_touch} lists no net")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    work = Path(tempfile.mkdtemp(prefix="sessions_", dir=out))

    # SESSIONS
    macros = asap7_libs.macros_in(args.netlist)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        database_job = pool.submit(read_database, args.odb, work)
        for mode in block.modes:
            sdc_files = [ROOT / file for file in block.sdc_files(mode)]
            for corner in block.corners:
                jobs[f"{mode}/{corner}"] = pool.submit(run_scene, args, block.top, macros, mode, sdc_files, corner,
                                                       spefs[corner], patterns, work)
        database = database_job.result()
        scenes = {scene: job.result() for scene, job in jobs.items()}
    dbu = database["dbu"]
    design = Design(database, list(scenes.values()), [round(args.halo[0] * dbu), round(args.halo[1] * dbu)] * 2)

    # CHECKS
    faults = []
    missing = sorted(design.listed_dont_touch - set(database["dont_touch_nets"]))
    if missing:
        faults.append(f"{len(missing)} listed dont-touch nets carry no dont-touch flag in the database, "
                      f"such as {missing[0]}")
    figures = {}
    limits = {}
    violators = {}
    for scene, data in scenes.items():
        hold = hold_figures(design, data, args.hold_margin)
        limits[scene] = limit_figures(design, data)
        violators[scene] = limit_figures(design, data, violators=True)
        unlisted = {}
        for key in ("slew", "cap"):
            if len(data["violators"][key]) != data["counts"][key]:
                faults.append(f"{scene}: {len(data['violators'][key])} {key} violators read, the judge's count is "
                              f"{data['counts'][key]}")
            for pin in data["violators"][key]:
                limit, value = data[key].get(pin, (None, None))
                if limit is None or value <= limit:
                    faults.append(f"{scene}: {key} violator {pin} is not over its limit in the full report")
            # The full report can show a pin just over a limit that the violator report leaves out
            unlisted[key] = sorted((value - limit, pin) for pin, (limit, value) in data[key].items()
                                   if value > limit and pin not in data["violators"][key])
        if hold["failing"] != hold["judge_count"]:
            faults.append(f"{scene}: {hold['failing']} hold path ends below zero, the judge's count is "
                          f"{hold['judge_count']}")
        figures[scene] = {"hold": hold, "counts": data["counts"], "unlisted": unlisted}
    if block.overlay:
        for scene in figures:
            for net, entry in limits[scene].items():
                for key in ("slew", "cap"):
                    if key in entry and entry[key][1] > entry[key][0] and entry["kind"] != "changeable":
                        faults.append(f"{scene}: {key} over the limit at {entry[key][2]}, on a {entry['kind']} ({net})")
    halo_rows = sum(1 for rows in design.segments.values() for row in rows if row[3])
    if not halo_rows:
        faults.append("no row ends at a macro's halo, so the rows were read wrongly")

    text = report(args, block, design, figures, limits, violators, args.hold_margin)
    (out / "histograms.md").write_text(text)
    summary = {scene: {"hold": {key: value for key, value in entry["hold"].items() if key != "ends"},
                       "counts": entry["counts"],
                       "hold_ends": sorted((end for end in entry["hold"]["ends"] if end["slack"] < 60),
                                           key=lambda end: end["slack"]),
                       "limit_violators": {net: value for net, value in limits[scene].items()
                                           if any(key in value and value[key][1] > value[key][0]
                                                  for key in ("slew", "cap"))}}
               for scene, entry in figures.items()}
    summary["rows"] = {"segments": sum(len(rows) for rows in design.segments.values()), "halo_cut": halo_rows,
                       "between_halos": sum(1 for rows in design.segments.values() for row in rows if row[3] == 2)}

    # Worst load and slew of each changeable driver over every scene
    drivers = {}
    for scene in figures:
        for net, entry in limits[scene].items():
            if entry["kind"] != "changeable" or "cap" not in entry:
                continue
            load = entry["cap"][1]
            slew = entry["slew"][1] if "slew" in entry else 0.0
            old = drivers.get(entry["cap"][2], (0.0, 0.0, net))
            drivers[entry["cap"][2]] = (max(old[0], load), max(old[1], slew), net)
    summary["changeable_drivers"] = {pin: list(value) for pin, value in sorted(drivers.items())}
    summary["generator"] = f"flow/overlay_histograms.py --block {block_file.relative(block.path)}"
    (out / "figures.json").write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
    if not faults:
        shutil.rmtree(work)
    print(f"overlay_histograms: {out / 'histograms.md'}")
    for fault in faults:
        print(f"overlay_histograms: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"overlay_histograms: {error}", file=sys.stderr)
        sys.exit(1)
