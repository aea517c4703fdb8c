import argparse
import json
import math
import re
import sys
import tomllib
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KEYS = ("top", "signoff", "corners", "setup_corner", "fillers", "overlay", "listed_hold_endpoints", "mode")
REQUIRED = ("top", "signoff", "corners", "setup_corner", "fillers", "mode")
MODE_KEYS = ("name", "sdc")
# A file sourced by its place beside the sourcing one
SOURCED = re.compile(r"\[file join \[file dirname \[info script\]\]((?:\s+[\w.-]+)+)\s*\]")
# Paths of a teco configuration that are relative to its own folder
TECO_PATHS = ("odb", "verilog", "lef", "liberty", "spef")


class BlockError(Exception):
    pass


@dataclass
class Block:
    path: Path
    top: str
    signoff: str
    corners: list
    setup_corner: str
    fillers: list
    overlay: str
    modes: dict
    listed_hold_endpoints: int = 0

    def sdc_files(self, mode):
        """Repository paths of a mode's SDC, in the order they are read."""
        return [self.modes[mode]] + ([self.overlay] if self.overlay else [])

    def scenes(self):
        return [f"{mode}/{corner}" for mode in self.modes for corner in self.corners]


# READING
def load(path):
    path = Path(path)
    where = f"block file {path}"
    if not path.is_file():
        raise BlockError(f"{where}: file not found")
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise BlockError(f"{where}: {error}") from None
    for key in sorted(table):
        if key not in KEYS:
            raise BlockError(f"{where}: unknown key {key}")
    for key in REQUIRED:
        if key not in table:
            raise BlockError(f"{where}: key {key} missing")

    top = text(where, "top", table["top"])
    corners = strings(where, "corners", table["corners"])
    if not corners or len(set(corners)) != len(corners):
        raise BlockError(f"{where}: corners must name each corner once")
    setup_corner = text(where, "setup_corner", table["setup_corner"])
    if setup_corner not in corners:
        raise BlockError(f"{where}: setup_corner {setup_corner} is not one of the corners")
    fillers = strings(where, "fillers", table["fillers"])
    signoff = repository_file(where, "signoff", table["signoff"])
    overlay = repository_file(where, "overlay", table["overlay"]) if "overlay" in table else ""
    listed = table.get("listed_hold_endpoints", 0)
    if not isinstance(listed, int) or isinstance(listed, bool) or listed < 0:
        raise BlockError(f"{where}: listed_hold_endpoints must be a count")

    entries = table["mode"]
    if not isinstance(entries, list) or not entries or not all(isinstance(entry, dict) for entry in entries):
        raise BlockError(f"{where}: mode must be one [[mode]] table or more")
    modes = {}
    for entry in entries:
        for key in sorted(entry):
            if key not in MODE_KEYS:
                raise BlockError(f"{where}: unknown key {key} in a [[mode]]")
        if "name" not in entry:
            raise BlockError(f"{where}: a [[mode]] has no name")
        name = text(where, "mode name", entry["name"])
        if not re.fullmatch(r"\w+", name):
            raise BlockError(f"{where}: mode name {name!r} is not a plain word")
        if name in modes:
            raise BlockError(f"{where}: mode {name} is listed twice")
        if "sdc" not in entry:
            raise BlockError(f"{where}: mode {name} has no sdc")
        modes[name] = repository_file(where, f"mode {name} sdc", entry["sdc"])
    return Block(path=path, top=top, signoff=signoff, corners=corners, setup_corner=setup_corner,
                 fillers=fillers, overlay=overlay, modes=modes, listed_hold_endpoints=listed)


def text(where, key, value):
    if not isinstance(value, str) or not value.strip():
        raise BlockError(f"{where}: {key} must be a non-empty string")
    return value


def strings(where, key, value):
    if not isinstance(value, list) or not all(isinstance(item, str) and item for item in value):
        raise BlockError(f"{where}: {key} must be a list of strings")
    return list(value)


def repository_file(where, key, value):
    value = text(where, key, value)
    if Path(value).is_absolute():
        raise BlockError(f"{where}: {key} {value} must be relative to the repository root")
    if not (ROOT / value).is_file():
        raise BlockError(f"{where}: {key} {value} not found")
    return value


# SIGNOFF CONFIGURATION
def signoff_table(block):
    """The block's signoff configuration, whose modes must time the block file's SDC."""
    table = read_toml(ROOT / block.signoff)
    entries = table.get("mode")
    if not isinstance(entries, list) or not entries:
        raise BlockError(f"signoff configuration {block.signoff}: names no [[mode]], so it would time other "
                         f"constraints than the block file's")
    named = {entry.get("name"): entry.get("sdc") for entry in entries}
    wanted = {mode: [sdc] for mode, sdc in block.modes.items()}
    if named != wanted:
        raise BlockError(f"signoff configuration {block.signoff}: modes {describe(named)} differ from the "
                         f"block file's {describe(wanted)}")
    return table


def signoff_config(block, folder):
    """The signoff configuration that judges the block: its own, or with the overlay added to every
    mode's SDC, written into the folder."""
    table = signoff_table(block)
    if not block.overlay:
        return ROOT / block.signoff
    for entry in table["mode"]:
        entry["sdc"] = entry["sdc"] + [block.overlay]
    # The block's own name keeps signoff's pending rows and report names
    table.setdefault("name", Path(block.signoff).stem)
    path = Path(folder) / "signoff.toml"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"# written by flow/block.py from {relative(block.path)} and {block.signoff}\n"
                    + dump_toml(table))
    return path


def describe(modes):
    return ", ".join(f"{name} {sdc}" for name, sdc in modes.items())


# TECO CONFIGURATION
def teco_config(block, base, path):
    """The tool's configuration with each mode's SDC and the overlay taken from the block file.
    Paths relative to the base configuration's folder are made absolute."""
    base = Path(base)
    table = read_toml(base)
    folder = base.resolve().parent
    given = table.get("sdc")
    if not isinstance(given, dict) or sorted(given) != sorted(block.modes):
        raise BlockError(f"teco configuration {base}: modes {sorted(given or {})} differ from the block file's "
                         f"{sorted(block.modes)}")
    for key in TECO_PATHS:
        if key in table:
            table[key] = absolute(table[key], folder)
    table["sdc"] = {mode: [str(ROOT / file) for file in block.sdc_files(mode)] for mode in block.modes}
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"# written by flow/block.py from {relative(base)} and {relative(block.path)}\n"
                    + dump_toml(table))
    return path


def absolute(value, folder):
    if isinstance(value, dict):
        return {key: absolute(item, folder) for key, item in value.items()}
    if isinstance(value, list):
        return [absolute(item, folder) for item in value]
    if isinstance(value, str) and not value.startswith(("/", "$", "~")):
        return str(folder / value)
    return value


# INPUTS
def inputs(block, constraints_only=False):
    """Repository files that a judgment of the block reads: the block file, each mode's SDC with the
    SDC and Tcl files beside it, which it may source, and the overlay. With the signoff configuration
    come its includes, design file and macro models."""
    found = [relative(block.path)] + constraint_files([*block.modes.values()] + [block.overlay] * bool(block.overlay))
    if not constraints_only:
        found += signoff_files(block.signoff, set())
    return sorted(set(found))


def constraint_files(names):
    """The SDC files with every SDC and Tcl file beside them, and the files that they source by
    their place beside the sourcing file, followed in turn."""
    found = set()
    todo = [ROOT / name for name in names]
    while todo:
        path = todo.pop().resolve()
        if path in found or not path.is_file() or not path.is_relative_to(ROOT):
            continue
        found.add(path)
        todo += [beside for pattern in ("*.sdc", "*.tcl") for beside in path.parent.glob(pattern)]
        for match in SOURCED.finditer(path.read_text(errors="replace")):
            todo.append(path.parent.joinpath(*match.group(1).split()))
    return sorted(str(path.relative_to(ROOT)) for path in found)


def signoff_files(name, seen):
    if name in seen:
        return []
    seen.add(name)
    table = read_toml(ROOT / name)
    found = [name]
    includes = table.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        found += signoff_files(include, seen)
    named = [table.get("design")] + [file for macro in table.get("macro", []) for key in ("model", "lib", "lef", "netlist")
                                     for file in as_list(macro.get(key))]
    found += [file for file in named if isinstance(file, str) and "$" not in file and "*" not in file
              and (ROOT / file).is_file()]
    return found


def relative(path):
    path = Path(path).resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def as_list(value):
    return [] if value is None else [value] if isinstance(value, str) else list(value)


# TOML
def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise BlockError(f"{path}: cannot be read ({error})") from None
    except tomllib.TOMLDecodeError as error:
        raise BlockError(f"{path}: {error}") from None


def dump_toml(table):
    lines = []
    write_table(table, [], lines)
    return "\n".join(lines).lstrip("\n") + "\n"


def write_table(table, prefix, lines):
    nested = {key: value for key, value in table.items() if isinstance(value, dict)}
    arrays = {key: value for key, value in table.items()
              if isinstance(value, list) and value and all(isinstance(item, dict) for item in value)}
    for key, value in table.items():
        if key not in nested and key not in arrays:
            lines.append(f"{toml_key(key)} = {toml_value(value)}")
    for key, value in nested.items():
        lines += ["", f"[{'.'.join(toml_key(part) for part in prefix + [key])}]"]
        write_table(value, prefix + [key], lines)
    for key, items in arrays.items():
        for item in items:
            lines += ["", f"[[{'.'.join(toml_key(part) for part in prefix + [key])}]]"]
            write_table(item, prefix + [key], lines)


def toml_key(key):
    return key if re.fullmatch(r"[A-Za-z0-9_-]+", key) else json.dumps(key)


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, int):
        return str(value)
    if isinstance(value, float):
        if math.isnan(value):
            return "nan"
        if math.isinf(value):
            return "inf" if value > 0 else "-inf"
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{" + ", ".join(f"{toml_key(key)} = {toml_value(item)}" for key, item in value.items()) + "}"
    raise BlockError(f"cannot write {value!r} as TOML")


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description="Reads a block file for the judge and the make rules")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("check", help="read the block file and its signoff configuration")
    command.add_argument("block")
    command = commands.add_parser("get", help="print one key: top, corners, setup_corner, modes or fillers")
    command.add_argument("block")
    command.add_argument("key", choices=("top", "corners", "setup_corner", "modes", "fillers", "scenes"))
    command = commands.add_parser("signoff-config", help="print the signoff configuration to run, "
                                  "written into FOLDER where the overlay needs one of its own")
    command.add_argument("block")
    command.add_argument("folder")
    command = commands.add_parser("teco-config", help="write the tool's configuration with the block's SDC")
    command.add_argument("block")
    command.add_argument("base", help="the block's own teco configuration")
    command.add_argument("out")
    command = commands.add_parser("inputs", help="print the repository files that a judgment reads")
    command.add_argument("block")
    command.add_argument("--constraints", action="store_true", help="the block file and its SDC only")
    args = parser.parse_args()

    try:
        block = load(args.block)
        if args.command == "check":
            signoff_table(block)
            print(f"block: {block.path} is {block.top}, modes {' '.join(block.modes)}, corners "
                  f"{' '.join(block.corners)}{', overlay ' + block.overlay if block.overlay else ''}")
        elif args.command == "get":
            value = {"top": block.top, "corners": block.corners, "setup_corner": block.setup_corner,
                     "modes": list(block.modes), "fillers": block.fillers, "scenes": block.scenes()}[args.key]
            print(value if isinstance(value, str) else " ".join(value))
        elif args.command == "signoff-config":
            print(signoff_config(block, args.folder))
        elif args.command == "teco-config":
            teco_config(block, args.base, args.out)
        else:
            print("\n".join(inputs(block, args.constraints)))
    except BlockError as error:
        print(f"block: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
