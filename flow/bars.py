import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import block as block_file  # noqa: E402


def load(path):
    return json.loads(Path(path).read_text())


def scene_problem(name, table, scenes):
    """Why a judged table does not hold exactly the block's scenes, or an empty string."""
    missing = [scene for scene in scenes if scene not in table]
    extra = sorted(set(table) - set(scenes))
    if missing:
        return f"the {name} table has no {', '.join(missing)}"
    if extra:
        return f"the {name} table has {', '.join(extra)}, which the block file does not name"
    return ""


def check_status(report, name):
    check = report.get("checks", {}).get(name)
    return None if check is None else check.get("status")


def hold_failures(folder):
    failing = set()
    for path in sorted(Path(folder).glob("endpoints_*.tsv")):
        scene = "/".join(path.stem.removeprefix("endpoints_").rsplit("_", 1))
        for line in path.read_text().splitlines():
            pin, _, hold = line.split("\t")
            if float(hold) < 0 and abs(float(hold)) < 1e20:
                failing.add((scene, pin_name(pin)))
    return failing


# Reason codes that rule a hold insertion point out, as the tool's specification lists them
PROOF_CODES = {"setup_headroom", "no_room", "dont_touch", "clock_gating", "clock_net", "port_path", "macro_pin"}


def pin_name(name):
    # The tool reports the timer's escaped names (q\[0\]), the judge's table plain ones (q[0])
    return name.replace("\\", "")


def proof_problem(item):
    """Why a waiver's proof does not hold, or an empty string. Every insertion point on every short
    path must be ruled out by a proof code, and a setup_headroom ruling must show the setup slack
    short of the hold need plus the guard."""
    figures = item.get("figures") or {}
    points = figures.get("points") or []
    if not figures.get("paths_complete"):
        return "short paths not all listed"
    if not points:
        return "no insertion point listed"
    for point in points:
        code = point.get("code")
        if code not in PROOF_CODES:
            return f"point {point.get('point')} left open ({code})"
        if code == "setup_headroom":
            try:
                room = float(point["setup_slack_ps"]) - float(point["setup_guard_ps"])
                need = float(point["hold_need_ps"])
            except (KeyError, TypeError, ValueError):
                return f"point {point.get('point')} setup_headroom without its figures"
            if room >= need:
                return f"point {point.get('point')} has {room:.3f} ps of setup room for a {need:.3f} ps need"
    return ""


def bars(start, reference, eco, eco_folder, start_signoff, eco_signoff, teco, setup_corner, limits):
    rows = []

    def row(bar, target, measured, met):
        rows.append({"bar": bar, "target": target, "measured": measured, "met": bool(met)})

    # HOLD
    claims = [item for item in teco.get("left", []) if item.get("kind") == "hold" and item.get("unfixable")]
    unproved = {}
    for item in claims:
        problem = proof_problem(item)
        if problem:
            unproved[(item["scene"].replace(":", "/"), pin_name(item["endpoint"]))] = problem
    unfixable = {(item["scene"].replace(":", "/"), pin_name(item["endpoint"])) for item in claims} - set(unproved)
    failing = hold_failures(eco_folder)
    waived = failing & unfixable
    left = failing - unfixable
    count = sum(scene["hold_violations"] for scene in eco.values())
    # The limit counts endpoints: a listed endpoint fails in every scene where its short paths do
    waived_endpoints = {endpoint for _, endpoint in waived}
    measured = (f"{count} violations, {len(waived)} listed unfixable on {len(waived_endpoints)} endpoints, "
                f"{len(left)} others")
    refused = sorted(key for key in unproved if key in failing)
    if refused:
        scene, endpoint = refused[0]
        measured += f", {len(refused)} unfixable claims without proof ({scene} {endpoint}: {unproved[refused[0]]})"
    row("hold", "0 in every scene, bar listed unfixable endpoints", measured,
        len(left) == 0 and len(waived_endpoints) <= limits["unfixable"] and count == len(failing))

    # ELECTRICAL
    slew = sum(scene["slew_violations"] for scene in eco.values())
    cap = sum(scene["cap_violations"] for scene in eco.values())
    row("max slew", "0", str(slew), slew == 0)
    row("max capacitance", "0", str(cap), cap == 0)

    # SETUP
    for scene in sorted(start):
        mode, corner = scene.split("/")
        if corner != setup_corner:
            continue
        before, after = start[scene]["tns"], eco[scene]["tns"]
        share = after / before if before < 0 else (0.0 if after >= 0 else float("inf"))
        row(f"setup TNS {scene}", "at most 30% of the start's",
            f"{before:.1f} -> {after:.1f} ps ({100 * share:.0f}% left)", share <= 0.30)

    # LEGALITY
    placement = check_status(eco_signoff, "placement")
    row("legality", "no overlap or off-site cell", f"signoff placement {placement}", placement == "pass")

    # REGRESSION
    worse = []
    for scene in sorted(reference):
        for key in ("setup_violations", "fanout_violations"):
            corner = scene.split("/")[1]
            if key == "setup_violations" and corner == setup_corner:
                continue
            if eco[scene][key] > reference[scene][key]:
                worse.append(f"{scene} {key} {reference[scene][key]} -> {eco[scene][key]}")
    row("other counts", "no worse than the no-edit reference", "; ".join(worse) or "none worse", not worse)
    markers_start = start_signoff["figures"].get("router_violations")
    markers_eco = eco_signoff["figures"].get("router_violations")
    row("DRC", "no marker that the start lacks", f"{markers_start} -> {markers_eco}",
        markers_eco is not None and markers_start is not None and markers_eco <= markers_start
        and check_status(eco_signoff, "routing") in ("pass", check_status(start_signoff, "routing")))

    # AREA
    area_start = start_signoff["figures"].get("cell_area_um2")
    area_eco = eco_signoff["figures"].get("cell_area_um2")
    growth = (area_eco / area_start - 1) if area_start and area_eco else None
    row("cell area", "at most +3%",
        "missing" if growth is None else f"{area_start:.1f} -> {area_eco:.1f} um2 ({100 * growth:+.2f}%)",
        growth is not None and growth <= 0.03 + 1e-9)

    # LOGIC
    equiv = check_status(eco_signoff, "equiv")
    row("logic", "proved equal", f"signoff equiv {equiv}", equiv == "pass")

    # TOOL TIME
    seconds = teco.get("seconds", {}).get("total")
    row("tool run time", f"under {limits['minutes']} minutes",
        "missing" if seconds is None else f"{seconds / 60:.1f} min", seconds is not None and seconds < limits["minutes"] * 60)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="sta_table.py folder of the start")
    parser.add_argument("--reference", required=True, help="sta_table.py folder of the no-edit reference")
    parser.add_argument("--eco", required=True, help="sta_table.py folder of the ECO result")
    parser.add_argument("--start-signoff", required=True)
    parser.add_argument("--eco-signoff", required=True)
    parser.add_argument("--teco", required=True, help="teco report.json")
    parser.add_argument("--block", required=True, help="block file, which gives the modes, corners and setup corner")
    parser.add_argument("--unfixable", type=int, default=5,
                        help="listed endpoints allowed, unless the block file counts its own")
    parser.add_argument("--minutes", type=float, default=30)
    parser.add_argument("--binding", default="", help="comma-separated bars that set the exit status")
    parser.add_argument("--out", required=True, help="bars.md and bars.json are written here")
    args = parser.parse_args()

    try:
        block = block_file.load(args.block)
    except block_file.BlockError as error:
        print(f"bars: {error}")
        return 1
    tables = {name: load(Path(folder) / "table.json")
              for name, folder in (("start", args.start), ("reference", args.reference), ("eco", args.eco))}
    for name, table in tables.items():
        problem = scene_problem(name, table, block.scenes())
        if problem:
            print(f"bars: {problem}")
            return 1
    rows = bars(tables["start"], tables["reference"], tables["eco"], args.eco, load(args.start_signoff),
                load(args.eco_signoff), load(args.teco), block.setup_corner,
                {"unfixable": block.listed_hold_endpoints or args.unfixable, "minutes": args.minutes})
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "bars.json").write_text(json.dumps(rows, indent=1) + "\n")
    lines = ["| bar | target | measured | met |", "|---|---|---|---|"]
    lines += [f"| {r['bar']} | {r['target']} | {r['measured']} | {'yes' if r['met'] else 'no'} |" for r in rows]
    (out / "bars.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    binding = [name.strip() for name in args.binding.split(",") if name.strip()]
    matches = lambda name, bar: bar == name or bar.startswith(name + " ")
    unknown = [name for name in binding if not any(matches(name, r["bar"]) for r in rows)]
    if unknown:
        print(f"bars: unknown binding bar {unknown}")
        return 1
    missed = [r["bar"] for r in rows if not r["met"] and any(matches(name, r["bar"]) for name in binding)]
    print(f"bars: {sum(r['met'] for r in rows)} of {len(rows)} met; binding missed: {', '.join(missed) or 'none'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
