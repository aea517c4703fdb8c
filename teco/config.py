import glob
import os
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

from teco.accept import Margins


class InputError(Exception):
    """An input failed a check; the run stops with status 2 before any edit."""


TOP_KEYS = ("odb", "verilog", "liberty", "lef", "spef", "sdc", "scenes", "setup_corner", "hold_corners",
            "fillers", "physical_only", "dont_touch_nets", "masters", "limits", "margins")
MASTER_KEYS = ("delay", "buffer", "families")
LIMIT_DEFAULTS = {"cap_sites": 20, "window_rows": 3, "area_growth": 0.03, "minutes": 30.0}
MARGIN_KEYS = ("hold_ps", "setup_guard_ps", "worsen_ps", "drv_guard")
DEFAULT_FILLERS = ("FILLER*", "DECAP*")
DEFAULT_PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")


@dataclass
class Config:
    path: Path
    odb: Path
    verilog: Path
    liberty: dict
    lef: list
    spef: dict
    sdc: dict
    scenes: list
    setup_corner: str
    hold_corners: list
    fillers: list
    physical_only: list
    dont_touch_nets: list
    delay_masters: list
    buffer_masters: list
    families: list
    cap_sites: int
    window_rows: int
    area_growth: float
    minutes: float
    margins: Margins
    jobs: int = 0
    out: Path = None
    window_um: float = 20.0
    inputs: list = field(default_factory=list)

    @property
    def corners(self):
        return sorted(self.liberty)

    @property
    def modes(self):
        return sorted(self.sdc)

    def scene_names(self):
        return [f"{mode}:{corner}" for mode, corner in self.scenes]


# LOADING
def load(path, minutes=None, jobs=None, out=None):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"configuration {path}: file not found")
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"configuration {path}: {error}") from None
    folder = path.resolve().parent
    where = f"configuration {path}"

    unknown_keys(where, table, TOP_KEYS)
    for key in ("odb", "verilog", "liberty", "lef", "spef", "sdc", "scenes"):
        if key not in table:
            raise InputError(f"{where}: key {key} missing")

    liberty = {}
    for corner, files in sorted(section(where, table, "liberty").items()):
        liberty[corner] = files_of(where, f"liberty.{corner}", files, folder)
    spef = {}
    for corner, file in sorted(section(where, table, "spef").items()):
        found = files_of(where, f"spef.{corner}", file, folder)
        if len(found) != 1:
            raise InputError(f"{where}: spef.{corner} must name one file, it names {len(found)}")
        spef[corner] = found[0]
    sdc = {}
    for mode, files in sorted(section(where, table, "sdc").items()):
        sdc[mode] = sdc_files(where, mode, files, folder)
    if not liberty or not sdc:
        raise InputError(f"{where}: liberty and sdc need one entry each at least")

    scenes = []
    for item in string_list(where, "scenes", table["scenes"]):
        mode, colon, corner = item.partition(":")
        if not colon or mode not in sdc or corner not in liberty:
            raise InputError(f"{where}: scene {item} is not mode:corner of a listed sdc and liberty")
        if corner not in spef:
            raise InputError(f"{where}: scene {item} has no spef.{corner}")
        if (mode, corner) in scenes:
            raise InputError(f"{where}: scene {item} listed twice")
        scenes.append((mode, corner))
    if not scenes:
        raise InputError(f"{where}: scenes is empty")
    scene_corners = sorted({corner for _, corner in scenes})

    setup_corner = table.get("setup_corner")
    if setup_corner is None:
        if len(scene_corners) != 1:
            raise InputError(f"{where}: setup_corner missing and the scenes have several corners")
        setup_corner = scene_corners[0]
    if setup_corner not in scene_corners:
        raise InputError(f"{where}: setup_corner {setup_corner} is in no scene")
    hold_corners = string_list(where, "hold_corners", table.get("hold_corners", scene_corners))
    for corner in hold_corners:
        if corner not in scene_corners:
            raise InputError(f"{where}: hold corner {corner} is in no scene")

    masters = section(where, table, "masters", required=False)
    unknown_keys(f"{where} [masters]", masters, MASTER_KEYS)
    limits = section(where, table, "limits", required=False)
    unknown_keys(f"{where} [limits]", limits, tuple(LIMIT_DEFAULTS))
    values = dict(LIMIT_DEFAULTS)
    for key, value in limits.items():
        values[key] = number(where, f"limits.{key}", value)
    margin_table = section(where, table, "margins", required=False)
    unknown_keys(f"{where} [margins]", margin_table, MARGIN_KEYS)
    margins = Margins(**{key: number(where, f"margins.{key}", value) for key, value in margin_table.items()})
    for key in margin_table:
        if getattr(margins, key) < 0:
            raise InputError(f"{where}: margins.{key} must not be negative")
    if margins.drv_guard >= 1.0:
        raise InputError(f"{where}: margins.drv_guard is a share of the limit and must be below 1")

    if minutes is not None:
        values["minutes"] = float(minutes)
    if values["minutes"] <= 0 or values["cap_sites"] < 0 or values["window_rows"] < 0 or values["area_growth"] < 0:
        raise InputError(f"{where}: limits must be positive")

    config = Config(
        path=path, odb=one_file(where, "odb", table["odb"], folder),
        verilog=one_file(where, "verilog", table["verilog"], folder),
        liberty=liberty, lef=files_of(where, "lef", table["lef"], folder), spef=spef, sdc=sdc,
        scenes=scenes, setup_corner=setup_corner, hold_corners=sorted(set(hold_corners)),
        fillers=string_list(where, "fillers", table.get("fillers", list(DEFAULT_FILLERS))),
        physical_only=string_list(where, "physical_only", table.get("physical_only", list(DEFAULT_PHYSICAL))),
        dont_touch_nets=string_list(where, "dont_touch_nets", table.get("dont_touch_nets", [])),
        delay_masters=string_list(where, "masters.delay", masters.get("delay", [])),
        buffer_masters=string_list(where, "masters.buffer", masters.get("buffer", [])),
        families=string_list(where, "masters.families", masters.get("families", ["*"])),
        cap_sites=int(values["cap_sites"]), window_rows=int(values["window_rows"]),
        area_growth=float(values["area_growth"]), minutes=float(values["minutes"]), margins=margins,
        jobs=int(jobs or 0), out=Path(out) if out else None)
    config.inputs = sorted({config.odb, config.verilog, *config.lef, *spef.values(),
                            *(file for files in sdc.values() for file in files),
                            *(file for files in liberty.values() for file in files)})
    return config


# HELPERS
def unknown_keys(where, table, known):
    for key in sorted(table):
        if key not in known:
            raise InputError(f"{where}: unknown key {key}")


def section(where, table, key, required=True):
    value = table.get(key, {} if not required else None)
    if not isinstance(value, dict):
        raise InputError(f"{where}: {key} must be a table")
    return value


def string_list(where, key, value):
    if isinstance(value, str):
        value = [value]
    if not isinstance(value, list) or not all(isinstance(item, str) for item in value):
        raise InputError(f"{where}: {key} must be a list of strings")
    return list(value)


def number(where, key, value):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise InputError(f"{where}: {key} must be a number")
    return value


def files_of(where, key, value, folder):
    found = []
    for item in string_list(where, key, value):
        pattern = os.path.expandvars(item)
        if "$" in pattern:
            raise InputError(f"{where}: {key} names an unset variable in {item}")
        if not os.path.isabs(pattern):
            pattern = str(folder / pattern)
        if any(char in pattern for char in "*?["):
            matches = sorted(glob.glob(pattern))
            if not matches:
                raise InputError(f"{where}: {key} pattern {item} matches no file")
            found.extend(Path(match) for match in matches)
        else:
            if not os.path.isfile(pattern):
                raise InputError(f"{where}: {key} file {pattern} not found")
            found.append(Path(pattern))
    if not found:
        raise InputError(f"{where}: {key} names no file")
    return found


def sdc_files(where, mode, value, folder):
    """A mode's SDC files in the order they are read, such as the mode's own and an overlay after it."""
    key = f"sdc.{mode}"
    found = []
    for item in string_list(where, key, value):
        files = files_of(where, key, item, folder)
        if len(files) != 1:
            raise InputError(f"{where}: {key} entry {item} must name one file, it names {len(files)}")
        if files[0] in found:
            raise InputError(f"{where}: {key} names {files[0]} twice")
        found.append(files[0])
    if not found:
        raise InputError(f"{where}: {key} names no file")
    return found


def one_file(where, key, value, folder):
    if not isinstance(value, str):
        raise InputError(f"{where}: {key} must be one path")
    found = files_of(where, key, value, folder)
    if len(found) > 1:
        raise InputError(f"{where}: {key} {value} matches {len(found)} files, it must name one")
    return found[0]
